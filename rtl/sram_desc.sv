// Page descriptor memory, one 256x32 macro
module sram_desc (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Whole-word writes, as for the buffer banks, so the kit's OR-ing behavioural model does
  // not fit it either. rdata is valid in the cycle after a read and is undefined after a
  // write or an idle cycle.
  fakeram7_256x32 u_macro (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
