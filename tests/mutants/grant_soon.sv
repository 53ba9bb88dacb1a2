// Wake of the upstream regions around a grant start, which the take guard proof assumes

module grant_soon_model #(
  parameter string CHECK = "soon"
) (
  input logic clk,
  input logic rst
);

  logic        grant_start;
  logic [15:0] grant_length;
  logic        grant_soon;

  onu_mpcp_grants u_grants (
    .clk         (clk),
    .rst         (rst),
    .grant_start (grant_start),
    .grant_length(grant_length),
    .grant_soon  (grant_soon)
  );

  logic started_q = 1'b0;
  logic grant_d1_q;
  logic reset_d1_q;

  always_ff @(posedge clk) begin
    if (rst)
      started_q <= 1'b1;
    grant_d1_q <= grant_start;
    reset_d1_q <= rst;
  end

  if (CHECK == "start") begin : g_start
    // Reach: a grant start of length zero
    always_comb assert (!(started_q && grant_start && (grant_length == 16'd0)));
  end else begin : g_soon
    always_comb assert (!(started_q && grant_start && !grant_soon));
    always_comb assert (!(started_q && grant_d1_q && !reset_d1_q && !grant_soon));
  end

endmodule
