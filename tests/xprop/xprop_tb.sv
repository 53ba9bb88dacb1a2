// Four-state reset check: no control output is unknown once the resets have acted
`timescale 1ps/1ps
module xprop_tb;

  logic clk_core = 0;
  logic clk_rx = 0;
  logic clk_tx = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_rx_n = 0;
  logic rst_tx_n = 0;
  logic rst_reg_n = 0;

  always #470 clk_core = ~clk_core;
  always #1551 clk_rx = ~clk_rx;
  always #1553 clk_tx = ~clk_tx;
  always #2500 clk_reg = ~clk_reg;

  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [15:0] scan_out;
  logic [31:0] sd_tx_data;
  logic        sd_tx_burst_en;
  logic [15:0] uni_ds_data;
  logic        uni_ds_valid;
  logic        uni_ds_first;
  logic        uni_ds_last;
  logic        uni_ds_odd;
  logic        uni_ds_error;
  logic [2:0]  uni_ds_link;
  logic        uni_us_ready;

  fossano_onu dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       (12'h000),
    .reg_wdata      (32'h0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out),
    .clk_rx         (clk_rx),
    .clk_tx         (clk_tx),
    .rst_rx_n       (rst_rx_n),
    .rst_tx_n       (rst_tx_n),
    .sd_rx_data     (32'h0),
    .sd_tx_data     (sd_tx_data),
    .sd_tx_burst_en (sd_tx_burst_en),
    .uni_ds_data    (uni_ds_data),
    .uni_ds_valid   (uni_ds_valid),
    .uni_ds_first   (uni_ds_first),
    .uni_ds_last    (uni_ds_last),
    .uni_ds_odd     (uni_ds_odd),
    .uni_ds_error   (uni_ds_error),
    .uni_ds_link    (uni_ds_link),
    .uni_ds_ready   (1'b1),
    .uni_us_data    (16'h0),
    .uni_us_valid   (1'b0),
    .uni_us_first   (1'b0),
    .uni_us_last    (1'b0),
    .uni_us_odd     (1'b0),
    .uni_us_queue   (3'h0),
    .uni_us_ready   (uni_us_ready)
  );

  // Control outputs
  wire [7:0] control = {reg_ack, reg_irq, sd_tx_burst_en, uni_ds_valid, uni_us_ready,
                        uni_ds_first & uni_ds_valid, uni_ds_last & uni_ds_valid, |scan_out};

  integer failures = 0;
  integer checked = 0;

  initial begin
    // Resets held over several edges of the slowest clock
    #40000;
    rst_core_n = 1;
    rst_rx_n = 1;
    rst_tx_n = 1;
    rst_reg_n = 1;

    // Two synchronizer edges of clk_reg, then the forced-open window
    #40000;
    repeat (2000) begin
      @(negedge clk_core);
      checked = checked + 1;
      if ($isunknown(control) || $isunknown(sd_tx_data)) begin
        if (failures < 10)
          $display("XPROP unknown control output at %0t ps: ack %b irq %b burst %b dsv %b usr %b tx %h",
                   $time, reg_ack, reg_irq, sd_tx_burst_en, uni_ds_valid, uni_us_ready, sd_tx_data);
        failures = failures + 1;
      end
    end
    if (failures == 0 && checked == 2000)
      $display("XPROP PASS: %0d core cycles checked after reset", checked);
    else
      $display("XPROP FAIL: %0d of %0d cycles with an unknown control output", failures, checked);
    $finish;
  end

endmodule
