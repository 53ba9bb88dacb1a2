// Reset synchronizer: asynchronous assert, release after two edges
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  // Release chain
  // The kit flop has only QN, so the first stage is forced through SETN and the
  // second through RESETN. The chain then needs no inverter between the stages.
  logic release1_qn;
  logic release2_qn;

  DFFASRHQNx1_ASAP7_75t_R u_release1 (
    .CLK   (clk),
    .D     (1'b0),
    .SETN  (rst_n),
    .RESETN(1'b1),
    .QN    (release1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_release2 (
    .CLK   (clk),
    .D     (release1_qn),
    .SETN  (1'b1),
    .RESETN(rst_n),
    .QN    (release2_qn)
  );

  // Scan drives the reset straight from the port
  assign rst = test_mode ? !rst_n : release2_qn;

endmodule
