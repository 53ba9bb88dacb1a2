// Unit test of onu_clk_rst
`timescale 1ps / 1ps

module clk_rst_tb;

  localparam int CORE_PERIOD = 941;
  localparam int LINE_PERIOD = 3103;
  localparam int REG_PERIOD = 5000;

  logic       clk_core;
  logic       clk_rx;
  logic       clk_tx;
  logic       clk_reg;
  logic       rst_core_n;
  logic       rst_rx_n;
  logic       rst_tx_n;
  logic       rst_reg_n;
  logic       test_mode;
  logic       scan_en;
  logic       rx_lock;
  logic       cfg_fec_enable;
  logic       fec_busy;
  logic       dsmac_busy;
  logic       bqm_busy;
  logic       usfr_busy;
  logic       uni_us_valid;
  logic       grant_soon;
  logic       mpcp_tx_pending;
  logic [3:0] reg_wake;
  logic       gclk_fec;
  logic       gclk_bqm;
  logic       gclk_dsmac;
  logic       gclk_usfr;
  logic [3:0] region_clock_on;
  logic       rx_lock_core;
  logic       core_rst;
  logic       rx_rst;
  logic       tx_rst;
  logic       reg_rst;
  logic       rxc_rst_rx;
  logic       rxc_rst_core;
  logic       txc_rst_core;
  logic       txc_rst_tx;
  logic       regc_rst_reg;
  logic       regc_rst_core;
  logic       ev_lock_lost;

  int errors;

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end

  initial begin
    clk_rx = 1'b0;
    #700;
    forever #(LINE_PERIOD / 2) clk_rx = !clk_rx;
  end

  initial begin
    clk_tx = 1'b0;
    #1900;
    forever #(LINE_PERIOD / 2) clk_tx = !clk_tx;
  end

  initial begin
    clk_reg = 1'b0;
    #300;
    forever #(REG_PERIOD / 2) clk_reg = !clk_reg;
  end

  onu_clk_rst u_dut (
    .clk_core       (clk_core),
    .clk_rx         (clk_rx),
    .clk_tx         (clk_tx),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_rx_n       (rst_rx_n),
    .rst_tx_n       (rst_tx_n),
    .rst_reg_n      (rst_reg_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rx_lock        (rx_lock),
    .cfg_fec_enable (cfg_fec_enable),
    .fec_busy       (fec_busy),
    .dsmac_busy     (dsmac_busy),
    .bqm_busy       (bqm_busy),
    .usfr_busy      (usfr_busy),
    .uni_us_valid   (uni_us_valid),
    .grant_soon     (grant_soon),
    .mpcp_tx_pending(mpcp_tx_pending),
    .reg_wake       (reg_wake),
    .gclk_fec       (gclk_fec),
    .gclk_bqm       (gclk_bqm),
    .gclk_dsmac     (gclk_dsmac),
    .gclk_usfr      (gclk_usfr),
    .region_clock_on(region_clock_on),
    .rx_lock_core   (rx_lock_core),
    .core_rst       (core_rst),
    .rx_rst         (rx_rst),
    .tx_rst         (tx_rst),
    .reg_rst        (reg_rst),
    .rxc_rst_rx     (rxc_rst_rx),
    .rxc_rst_core   (rxc_rst_core),
    .txc_rst_core   (txc_rst_core),
    .txc_rst_tx     (txc_rst_tx),
    .regc_rst_reg   (regc_rst_reg),
    .regc_rst_core  (regc_rst_core),
    .ev_lock_lost   (ev_lock_lost)
  );

  // Edge counts of the regional clocks
  int edges_fec;
  int edges_bqm;
  int edges_dsmac;
  int edges_usfr;
  int edges_dsmac_flushed;
  int edges_usfr_flushed;

  always @(posedge gclk_fec) edges_fec++;
  always @(posedge gclk_bqm) edges_bqm++;
  always @(posedge gclk_usfr) edges_usfr++;

  always @(posedge gclk_dsmac) begin
    edges_dsmac++;
    if (rxc_rst_core) edges_dsmac_flushed++;
  end

  always @(posedge gclk_usfr) begin
    if (txc_rst_core) edges_usfr_flushed++;
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL %s at %0t", what, $time);
      errors++;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic clear_counts();
    edges_fec = 0;
    edges_bqm = 0;
    edges_dsmac = 0;
    edges_usfr = 0;
    edges_dsmac_flushed = 0;
    edges_usfr_flushed = 0;
  endtask

  int   cycles_to_release;
  int   lock_pulses;

  always @(posedge clk_core) begin
    if (ev_lock_lost) lock_pulses++;
  end

  initial begin
    errors = 0;
    lock_pulses = 0;
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_reg_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rx_lock = 1'b0;
    cfg_fec_enable = 1'b0;
    fec_busy = 1'b0;
    dsmac_busy = 1'b0;
    bqm_busy = 1'b0;
    usfr_busy = 1'b0;
    uni_us_valid = 1'b0;
    grant_soon = 1'b0;
    mpcp_tx_pending = 1'b0;
    reg_wake = 4'b0000;
    clear_counts();

    // All resets asserted without a clock edge
    #100;
    check(core_rst && rx_rst && tx_rst && reg_rst, "domain resets asserted at once");
    check(rxc_rst_rx && rxc_rst_core && txc_rst_core && txc_rst_tx, "crossing resets asserted at once");
    check(regc_rst_reg && regc_rst_core, "register crossing resets asserted at once");
    #30000;
    check(edges_fec > 20 && edges_bqm > 20 && edges_dsmac > 20 && edges_usfr > 20, "gates forced open in reset");

    // Release: core after two edges, crossings after the window
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_reg_n = 1'b1;
    cycles_to_release = 0;
    while (core_rst) begin
      @(negedge clk_core);
      cycles_to_release++;
    end
    check(cycles_to_release == 2, "core reset released after two edges");
    cycles_to_release = 0;
    while (rxc_rst_core) begin
      @(negedge clk_core);
      cycles_to_release++;
    end
    check(cycles_to_release == 8, "receive crossing core side held for the window");
    check(rxc_rst_rx, "receive side still held when the core side lets go");
    repeat (4) @(negedge clk_rx);
    check(!rxc_rst_rx && !txc_rst_tx, "far sides released after the window");
    check(!rx_rst && !tx_rst && !reg_rst && !regc_rst_reg, "other resets released");
    check(regc_rst_core == core_rst, "register crossing core side follows the core reset");
    check(((^{gclk_fec, gclk_bqm, gclk_dsmac, gclk_usfr, region_clock_on, rx_lock_core, core_rst,
                       rx_rst, tx_rst, reg_rst, rxc_rst_rx, rxc_rst_core, txc_rst_core, txc_rst_tx,
                       regc_rst_reg, regc_rst_core, ev_lock_lost}) !== 1'bx),
          "no unknown output after reset");

    // Idle regions stop
    core_cycles(4);
    clear_counts();
    core_cycles(40);
    check(edges_fec == 0 && edges_bqm == 0 && edges_dsmac == 0 && edges_usfr == 0, "idle regions gated");
    check(region_clock_on == 4'b0000, "no region clock on");

    // Wake terms
    @(negedge clk_core);
    dsmac_busy = 1'b1;
    @(negedge clk_core);
    check(region_clock_on[2] == 1'b0, "dsmac not on after one edge");
    @(negedge clk_core);
    check(region_clock_on[2] == 1'b1, "dsmac on after two edges");
    clear_counts();
    core_cycles(10);
    check(edges_dsmac == 10 && edges_fec == 0, "dsmac runs alone");
    dsmac_busy = 1'b0;
    reg_wake = 4'b1000;
    core_cycles(4);
    check(region_clock_on == 4'b1000, "register wake opens usfr only");
    reg_wake = 4'b0000;
    rx_lock = 1'b1;
    cfg_fec_enable = 1'b1;
    core_cycles(6);
    check(rx_lock_core && region_clock_on[0] && region_clock_on[2], "lock opens fec and dsmac");
    grant_soon = 1'b1;
    core_cycles(4);
    check(region_clock_on[1] && region_clock_on[3], "grant_soon opens bqm and usfr");
    grant_soon = 1'b0;
    uni_us_valid = 1'b1;
    core_cycles(4);
    check(region_clock_on[1] && !region_clock_on[3], "UNI valid opens bqm only");
    uni_us_valid = 1'b0;
    mpcp_tx_pending = 1'b1;
    core_cycles(4);
    check(!region_clock_on[1] && region_clock_on[3], "pending MPCP frame opens usfr only");
    mpcp_tx_pending = 1'b0;

    // Lock loss gives one pulse
    rx_lock = 1'b0;
    core_cycles(8);
    check(lock_pulses == 1 && !rx_lock_core, "one lock-lost pulse");
    core_cycles(4);
    check(region_clock_on == 4'b0000, "regions stop after lock loss");

    // Receive reset alone: fec and dsmac forced and flushed, bqm and usfr stay asleep
    clear_counts();
    @(negedge clk_rx);
    rst_rx_n = 1'b0;
    #200;
    check(rxc_rst_core && rxc_rst_rx && !txc_rst_core && !core_rst, "receive reset reaches the receive crossing only");
    repeat (3) @(negedge clk_rx);
    rst_rx_n = 1'b1;
    while (rxc_rst_rx) @(negedge clk_core);
    core_cycles(4);
    check(edges_dsmac_flushed >= 8 && edges_fec >= 8, "receive regions clocked through their flush");
    check(edges_bqm == 0 && edges_usfr == 0, "upstream regions stay asleep");

    // A short core reset pulse still flushes a sleeping region
    clear_counts();
    #300;
    rst_core_n = 1'b0;
    #200;
    rst_core_n = 1'b1;
    while (txc_rst_tx || core_rst) @(negedge clk_core);
    core_cycles(4);
    check(edges_usfr_flushed >= 8, "usfr clocked through a short core reset");

    // Scan: test_mode bypasses the synchronizers and scan_en opens every gate
    test_mode = 1'b1;
    rst_core_n = 1'b0;
    #50;
    check(core_rst, "test mode follows the port reset");
    rst_core_n = 1'b1;
    #50;
    check(!core_rst, "test mode releases with the port reset");
    scan_en = 1'b1;
    clear_counts();
    core_cycles(5);
    check(edges_fec == 5 && edges_bqm == 5 && edges_dsmac == 5 && edges_usfr == 5, "scan enable opens every gate");
    scan_en = 1'b0;
    test_mode = 1'b0;

    if (errors == 0) begin
      $display("UNIT PASS clk_rst");
    end else begin
      $display("UNIT FAIL clk_rst (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(64'd20_000_000);
    $display("UNIT FAIL clk_rst (watchdog)");
    $finish;
  end

endmodule
