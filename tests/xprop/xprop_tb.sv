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

  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [11:0] reg_addr = 12'h000;
  logic [31:0] reg_wdata = 32'h0;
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
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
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
  wire [6:0] control = {reg_ack, reg_irq, sd_tx_burst_en, uni_ds_valid, uni_us_ready,
                        uni_ds_first & uni_ds_valid, uni_ds_last & uni_ds_valid};

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h464F4E55;
  localparam logic [11:0] MAC_LOW_ADDRESS = 12'h008;
  localparam int RESET_CYCLES = 2000;
  localparam int ACK_LIMIT = 200;

  // Reset cases of phase 2
  localparam int RESET_CASES = 5;
  localparam int ALL = 0;
  localparam int CORE = 1;
  localparam int REG = 2;
  localparam int RX = 3;
  localparam int TX = 4;
  string domain_names [RESET_CASES] = '{"all", "core", "reg", "rx", "tx"};

  integer failures = 0;
  integer checked = 0;
  integer access_failures = 0;
  integer accesses = 0;
  logic checking = 0;

  // Unknown outputs, sampled away from the core edges
  always @(negedge clk_core) begin
    if (checking) begin
      checked = checked + 1;
      if ($isunknown(control) || $isunknown(scan_out) || $isunknown(sd_tx_data)) begin
        if (failures < 10)
          $display("XPROP unknown output at %0t ps: ack %b irq %b burst %b dsv %b usr %b scan %h tx %h",
                   $time, reg_ack, reg_irq, sd_tx_burst_en, uni_ds_valid, uni_us_ready, scan_out, sd_tx_data);
        failures = failures + 1;
      end
    end
  end

  // Four-phase access on clk_reg. The request is already up at the first clk_reg
  // edge after a reset release, so the port must hold reg_ack low and then finish.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_value, input string label);
    integer waited;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #1;
      waited = waited + 1;
      if ($isunknown(reg_ack)) begin
        $display("XPROP %s: reg_ack unknown at %0t ps", label, $time);
        access_failures = access_failures + 1;
        break;
      end
    end while (!reg_ack && waited < ACK_LIMIT);
    read_value = reg_rdata;
    if (!reg_ack) begin
      $display("XPROP %s: no reg_ack within %0d clk_reg cycles", label, ACK_LIMIT);
      access_failures = access_failures + 1;
    end
    reg_req = 0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #1;
      waited = waited + 1;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      $display("XPROP %s: reg_ack did not fall within %0d clk_reg cycles (%b)", label, ACK_LIMIT, reg_ack);
      access_failures = access_failures + 1;
    end
    reg_we = 0;
    accesses = accesses + 1;
  endtask

  // ID read in the first cycle after the release, then a write and read back
  task automatic first_access(input string label);
    logic [31:0] value;
    logic [31:0] pattern;
    pattern = 32'hA5C3_0000 | accesses;
    access(1'b0, ID_ADDRESS, 32'h0, value, label);
    if (value !== ID_VALUE) begin
      $display("XPROP %s: ID read %h, expected %h", label, value, ID_VALUE);
      access_failures = access_failures + 1;
    end
    access(1'b1, MAC_LOW_ADDRESS, pattern, value, label);
    access(1'b0, MAC_LOW_ADDRESS, 32'h0, value, label);
    if (value !== pattern) begin
      $display("XPROP %s: MAC_LOW read %h, expected %h", label, value, pattern);
      access_failures = access_failures + 1;
    end
  endtask

  // Reset of one domain or all of them, off the clock edges
  task automatic pulse_reset(input int domain);
    #1234;
    rst_core_n = !(domain == ALL || domain == CORE);
    rst_reg_n = !(domain == ALL || domain == REG);
    rst_rx_n = !(domain == ALL || domain == RX);
    rst_tx_n = !(domain == ALL || domain == TX);
    #40000;
    rst_core_n = 1;
    rst_reg_n = 1;
    rst_rx_n = 1;
    rst_tx_n = 1;
  endtask

  initial begin
    // Resets held over several edges of the slowest clock. The check's self-test
    // never asserts them, which must leave unknown outputs.
    if ($test$plusargs("skip_reset")) begin
      rst_core_n = 1;
      rst_rx_n = 1;
      rst_tx_n = 1;
      rst_reg_n = 1;
    end
    #40000;
    $display("XPROP reset released at %0t ps", $time);
    rst_core_n = 1;
    rst_rx_n = 1;
    rst_tx_n = 1;
    rst_reg_n = 1;

    // Phase 1: quiet inputs after two synchronizer edges of clk_reg
    #40000;
    checking = 1;
    wait (checked == RESET_CYCLES);
    if (failures == 0)
      $display("XPROP phase 1 PASS: %0d core cycles with known outputs", checked);
    else
      $display("XPROP phase 1 FAIL: %0d of %0d core cycles with an unknown output", failures, checked);

    // Phase 2: each reset, then an access from the first clk_reg cycle after it
    for (int domain = 0; domain < RESET_CASES; domain++) begin
      pulse_reset(domain);
      first_access({"after reset ", domain_names[domain]});
    end
    if (access_failures == 0)
      $display("XPROP phase 2 PASS: %0d accesses after %0d resets", accesses, RESET_CASES);
    else
      $display("XPROP phase 2 FAIL: %0d access errors in %0d accesses", access_failures, accesses);

    if (failures == 0 && access_failures == 0)
      $display("XPROP PASS: %0d core cycles with known outputs, %0d accesses after resets", checked, accesses);
    else
      $display("XPROP FAIL: %0d core cycles with an unknown output of %0d, %0d access errors in %0d accesses",
               failures, checked, access_failures, accesses);
    $finish;
  end

endmodule
