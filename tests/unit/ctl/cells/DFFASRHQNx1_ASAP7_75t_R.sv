// Behavioural model of the kit flop with set and reset, for unit tests

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic state_qn;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state_qn <= 1'b0;
    end else if (!RESETN) begin
      state_qn <= 1'b1;
    end else begin
      state_qn <= !D;
    end
  end

  // A reset that is low from time zero gives no edge, so the output also follows the levels.
  assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : state_qn;

endmodule
