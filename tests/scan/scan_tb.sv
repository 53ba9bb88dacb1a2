// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 4096;

  // All four clocks at 100 MHz, in phase
  logic clock = 0;
  always #5 clock = ~clock;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fossano_onu dut (
    .clk_core       (clock),
    .clk_reg        (clock),
    .clk_rx         (clock),
    .clk_tx         (clock),
    .rst_core_n     (1'b1),
    .rst_reg_n      (1'b1),
    .rst_rx_n       (1'b1),
    .rst_tx_n       (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       (12'h000),
    .reg_wdata      (32'h0),
    .reg_ack        (),
    .reg_rdata      (),
    .reg_irq        (),
    .sd_rx_data     (32'h0),
    .sd_tx_data     (),
    .sd_tx_burst_en (),
    .uni_ds_data    (),
    .uni_ds_valid   (),
    .uni_ds_first   (),
    .uni_ds_last    (),
    .uni_ds_odd     (),
    .uni_ds_error   (),
    .uni_ds_link    (),
    .uni_ds_ready   (1'b1),
    .uni_us_data    (16'h0),
    .uni_us_valid   (1'b0),
    .uni_us_first   (1'b0),
    .uni_us_last    (1'b0),
    .uni_us_odd     (1'b0),
    .uni_us_queue   (3'h0),
    .uni_us_ready   ()
  );

  // Chain lengths and inversions traced from the database
  int length [CHAINS];
  bit invert [CHAINS];
  bit applied [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  logic [30:0] lfsr [CHAINS];

  initial begin
    int cycles;
    int longest;
    int failed;
    int total;
    `include "chains.svh"

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > longest)
        longest = length[c];
      lfsr[c] = 31'h1234567 + 31'(c) * 31'h0104_0301;
      checked[c] = 0;
      errors[c] = 0;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Shift: drive on the falling edge, compare after the next rising edge.
    // After rising edge k the last flop of a chain of length L holds the bit
    // applied before edge k - L + 1, inverted once per QN stage and inverter.
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        applied[c][k] = lfsr[c][30];
        lfsr[c] = {lfsr[c][29:0], lfsr[c][30] ^ lfsr[c][27]};
        scan_in[c] = applied[c][k];
      end
      @(posedge clock);
      @(negedge clock);
      if (k % 256 == 255)
        $display("SCAN progress: %0d of %0d cycles", k + 1, cycles);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c] - 1) begin
          checked[c] = checked[c] + 1;
          if (scan_out[c] !== (applied[c][k - length[c] + 1] ^ invert[c])) begin
            if (errors[c] < 3)
              $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", c, k, scan_out[c],
                       applied[c][k - length[c] + 1] ^ invert[c]);
            errors[c] = errors[c] + 1;
          end
        end
      end
    end

    // Verdict
    failed = 0;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits checked, %0d wrong", c, length[c], checked[c], errors[c]);
      if (errors[c] != 0 || checked[c] <= MARGIN)
        failed = failed + 1;
      total = total + length[c];
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, total, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains wrong, %0d flops, %0d shift cycles", failed, CHAINS, total, cycles);
    $finish;
  end

endmodule
