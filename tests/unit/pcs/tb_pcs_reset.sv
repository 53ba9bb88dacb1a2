// Four-state reset test of both PCS units
`timescale 1ps / 1ps

module tb_pcs_reset;
  import onu_pkg::*;

  logic clk_rx = 1'b0;
  logic clk_tx = 1'b0;

  always #1552 clk_rx = !clk_rx;
  always #1552 clk_tx = !clk_tx;

  logic                 rst;
  logic                 flush;
  logic [31:0]          sd_rx_data;
  logic                 rx_lock;
  logic [3:0]           rxf_wptr_gray;
  logic [3:0]           rxf_rptr_gray;
  logic [2:0]           rxf_raddr;
  logic [RXF_WIDTH-1:0] rxf_rdata;
  logic                 cfg_us_1g;
  logic [15:0]          cfg_sync_blocks;
  logic [4:0]           txf_wptr_gray;
  logic [4:0]           txf_rptr_gray;
  logic [3:0]           txf_raddr;
  logic [TXF_WIDTH-1:0] txf_rdata;
  logic [31:0]          sd_tx_data;
  logic                 sd_tx_burst_en;

  onu_rx_pcs u_rx (
    .clk           (clk_rx),
    .rst           (rst),
    .flush         (flush),
    .sd_rx_data    (sd_rx_data),
    .rx_lock       (rx_lock),
    .fifo_wptr_gray(rxf_wptr_gray),
    .fifo_rptr_gray(rxf_rptr_gray),
    .fifo_raddr    (rxf_raddr),
    .fifo_rdata    (rxf_rdata)
  );

  onu_tx_pcs u_tx (
    .clk            (clk_tx),
    .rst            (rst),
    .flush          (flush),
    .cfg_us_1g      (cfg_us_1g),
    .cfg_sync_blocks(cfg_sync_blocks),
    .fifo_wptr_gray (txf_wptr_gray),
    .fifo_rptr_gray (txf_rptr_gray),
    .fifo_raddr     (txf_raddr),
    .fifo_rdata     (txf_rdata),
    .sd_tx_data     (sd_tx_data),
    .sd_tx_burst_en (sd_tx_burst_en)
  );

  int errors = 0;

  task check_outputs(input int cycle);
    if ((^{rx_lock, rxf_wptr_gray, rxf_rdata}) === 1'bx) begin
      errors = errors + 1;
      $display("ERROR: receive PCS output unknown %0d cycles after reset", cycle);
    end
    if ((^{txf_rptr_gray, txf_raddr, sd_tx_data, sd_tx_burst_en}) === 1'bx) begin
      errors = errors + 1;
      $display("ERROR: transmit PCS output unknown %0d cycles after reset", cycle);
    end
  endtask

  integer cycle;

  initial begin
    rst = 1'b1;
    flush = 1'b1;
    sd_rx_data = 'x;
    rxf_rptr_gray = 4'd0;
    rxf_raddr = 'x;
    cfg_us_1g = 1'b0;
    cfg_sync_blocks = 16'd2;
    txf_wptr_gray = 5'd0;
    txf_rdata = 'x;
    repeat (3) @(posedge clk_rx);
    #10;
    rxf_raddr = 3'd0;
    #10;
    check_outputs(0);
    @(negedge clk_rx);
    rst = 1'b0;
    flush = 1'b0;
    for (cycle = 1; cycle < 200; cycle = cycle + 1) begin
      sd_rx_data = $urandom;
      rxf_raddr = 3'($urandom);
      txf_rdata = {$urandom, $urandom, $urandom};
      @(negedge clk_rx);
      check_outputs(cycle);
    end
    if (errors == 0)
      $display("PASS tb_pcs_reset");
    else
      $display("FAIL tb_pcs_reset: %0d errors", errors);
    $finish;
  end

endmodule
