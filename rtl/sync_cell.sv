// Two-flop synchronizer, one chain per bit
module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The bits are independent, so a bus must be Gray coded or held stable by its sender.
  logic [WIDTH-1:0] sync_q1;
  logic [WIDTH-1:0] sync_q2;

  always_ff @(posedge clk) begin
    sync_q1 <= d;
    sync_q2 <= sync_q1;
  end

  assign q = sync_q2;

endmodule
