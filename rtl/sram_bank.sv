// Upstream buffer bank, one 256x64 macro
module sram_bank (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro writes the whole word, as its Liberty view describes, and the queue manager
  // relies on that. The kit's behavioural model ORs a write into the old word instead, so
  // simulations of this wrapper need a model with a plain write. Reads and writes of one
  // bank never fall in the same cycle.
  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
