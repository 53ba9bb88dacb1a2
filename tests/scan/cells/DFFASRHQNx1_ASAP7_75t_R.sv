// Flop of the kit with asynchronous set and reset, behavioural
module DFFASRHQNx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  output wire QN
);

  reg state;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      state <= 1'b0;
    else if (!RESETN)
      state <= 1'b1;
    else
      state <= !D;

  // A level held low from time zero gives no edge, so the output follows the levels too
  assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : state;

endmodule
