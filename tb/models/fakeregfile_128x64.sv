// Simulation model of fakeregfile_128x64 with the pins of its LEF
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // The Liberty view gives only rising-edge setup, hold and read arcs and no function, so
  // we take wen_in, ren_in and wmask_in as active high. A read in the cycle of a write to
  // the same address returns the old word.
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
