// The LVT flavour of the set/reset flop behaves as the RVT one
module DFFASRHQNx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  output wire QN
);

  DFFASRHQNx1_ASAP7_75t_R u_same (
    .CLK    (CLK),
    .D      (D),
    .RESETN (RESETN),
    .SETN   (SETN),
    .QN     (QN)
  );

endmodule
