// Unit test of onu_reg_bridge
`timescale 1ps / 1ps

module reg_bridge_tb;

  localparam int CORE_PERIOD = 941;
  localparam int REG_PERIOD = 5000;

  logic        clk_core;
  logic        clk_reg;
  logic        reg_rst;
  logic        core_rst;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [3:0]  region_clock_on;
  logic [3:0]  reg_wake;
  logic        rx_lock_core;
  logic        fec_aligned;
  logic        registered;
  logic [15:0] assigned_llid;
  logic [31:0] local_time;
  logic [143:0] llid_table;
  logic        cfg_fec_enable;
  logic        cfg_us_1g;
  logic [47:0] cfg_mac_base;
  logic [15:0] cfg_drift_threshold;
  logic [15:0] cfg_time_offset;
  logic [15:0] cfg_sync_blocks;
  logic [15:0] cfg_reg_timeout;
  logic        cfg_discovery_enable;
  logic        cfg_deregister;
  logic [1:0]  cfg_report_sets;
  logic [383:0] cfg_report_thresholds;
  logic        llid_wr_en;
  logic [2:0]  llid_wr_index;
  logic [17:0] llid_wr_data;
  logic [4:0]  oam_rx_rd_addr;
  logic [31:0] oam_rx_rd_data;
  logic        oam_rx_full;
  logic [7:0]  oam_rx_length;
  logic        oam_rx_release;
  logic        oam_tx_wr_en;
  logic [4:0]  oam_tx_wr_addr;
  logic [31:0] oam_tx_wr_data;
  logic        oam_tx_send;
  logic [7:0]  oam_tx_length;
  logic        oam_tx_busy;
  logic [255:0] ds_counters;
  logic [63:0] fec_counters;
  logic [191:0] mpcp_counters;
  logic [127:0] us_counters;
  logic [8:0]  events;

  int errors;

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #1234;
    forever #(REG_PERIOD / 2) clk_reg = !clk_reg;
  end

  onu_reg_bridge u_dut (
    .clk_reg              (clk_reg),
    .clk_core             (clk_core),
    .reg_rst              (reg_rst),
    .core_rst             (core_rst),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .reg_irq              (reg_irq),
    .region_clock_on      (region_clock_on),
    .reg_wake             (reg_wake),
    .rx_lock_core         (rx_lock_core),
    .fec_aligned          (fec_aligned),
    .registered           (registered),
    .assigned_llid        (assigned_llid),
    .local_time           (local_time),
    .llid_table           (llid_table),
    .cfg_fec_enable       (cfg_fec_enable),
    .cfg_us_1g            (cfg_us_1g),
    .cfg_mac_base         (cfg_mac_base),
    .cfg_drift_threshold  (cfg_drift_threshold),
    .cfg_time_offset      (cfg_time_offset),
    .cfg_sync_blocks      (cfg_sync_blocks),
    .cfg_reg_timeout      (cfg_reg_timeout),
    .cfg_discovery_enable (cfg_discovery_enable),
    .cfg_deregister       (cfg_deregister),
    .cfg_report_sets      (cfg_report_sets),
    .cfg_report_thresholds(cfg_report_thresholds),
    .llid_wr_en           (llid_wr_en),
    .llid_wr_index        (llid_wr_index),
    .llid_wr_data         (llid_wr_data),
    .oam_rx_rd_addr       (oam_rx_rd_addr),
    .oam_rx_rd_data       (oam_rx_rd_data),
    .oam_rx_full          (oam_rx_full),
    .oam_rx_length        (oam_rx_length),
    .oam_rx_release       (oam_rx_release),
    .oam_tx_wr_en         (oam_tx_wr_en),
    .oam_tx_wr_addr       (oam_tx_wr_addr),
    .oam_tx_wr_data       (oam_tx_wr_data),
    .oam_tx_send          (oam_tx_send),
    .oam_tx_length        (oam_tx_length),
    .oam_tx_busy          (oam_tx_busy),
    .ds_counters          (ds_counters),
    .fec_counters         (fec_counters),
    .mpcp_counters        (mpcp_counters),
    .us_counters          (us_counters),
    .ev_lock_lost         (events[0]),
    .ev_fec_uncorrectable (events[1]),
    .ev_oam_rx            (events[2]),
    .ev_drift             (events[3]),
    .ev_registered        (events[4]),
    .ev_deregistered      (events[5]),
    .ev_grant_dropped     (events[6]),
    .ev_grant_late        (events[7]),
    .ev_oam_tx_done       (events[8])
  );

  // Region clocks as onu_clk_rst builds them: one enable flop, then the status flop
  logic [3:0] region_enable;

  always @(posedge clk_core) begin
    region_enable <= reg_wake;
    region_clock_on <= reg_wake & region_enable;
  end

  // LLID table written through llid_wr_*
  always @(posedge clk_core) begin
    if (core_rst) begin
      llid_table <= '0;
    end else if (llid_wr_en) begin
      llid_table[18 * llid_wr_index +: 18] <= llid_wr_data;
    end
  end

  // Strobes into gated regions must arrive while the region is clocked
  int release_count;
  int release_unclocked;
  int send_count;
  int tx_writes;
  int deregister_pulses;
  logic [31:0] tx_memory [32];

  always @(posedge clk_core) begin
    if (oam_rx_release) begin
      release_count++;
      if (!region_enable[2]) release_unclocked++;
    end
    if (oam_tx_send) begin
      send_count++;
      if (!region_enable[3]) release_unclocked++;
    end
    if (oam_tx_wr_en) begin
      tx_writes++;
      tx_memory[oam_tx_wr_addr] <= oam_tx_wr_data;
      if (!region_enable[3]) release_unclocked++;
    end
    if (cfg_deregister) deregister_pulses++;
  end

  assign oam_rx_rd_data = {27'h5A5_A5A5, oam_rx_rd_addr};

  // Register port
  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL %s at %0t", what, $time);
      errors++;
    end
  endtask

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int guard;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    guard = 0;
    while (!reg_ack && guard < 1000) begin
      @(negedge clk_reg);
      guard++;
    end
    check(reg_ack, "acknowledge arrives");
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'hFFF;
    reg_wdata = 32'hDEAD_BEEF;
    guard = 0;
    while (reg_ack && guard < 1000) begin
      @(negedge clk_reg);
      guard++;
    end
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    if (value !== expected) begin
      $display("FAIL %s: read 0x%03h gave 0x%08h, expected 0x%08h", what, addr, value, expected);
      errors++;
    end
  endtask

  task automatic pulse_event(input int index);
    @(negedge clk_core);
    events[index] = 1'b1;
    @(negedge clk_core);
    events[index] = 1'b0;
  endtask

  logic [31:0] value;
  int          wake_cycles;

  initial begin
    errors = 0;
    release_count = 0;
    release_unclocked = 0;
    send_count = 0;
    tx_writes = 0;
    deregister_pulses = 0;
    reg_rst = 1'b1;
    core_rst = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rx_lock_core = 1'b1;
    fec_aligned = 1'b0;
    registered = 1'b1;
    assigned_llid = 16'h0521;
    local_time = 32'h1234_5678;
    oam_rx_full = 1'b1;
    oam_rx_length = 8'd77;
    oam_tx_busy = 1'b0;
    events = '0;
    for (int index = 0; index < 8; index++) ds_counters[32 * index +: 32] = 32'h0100_0000 + index;
    for (int index = 0; index < 2; index++) fec_counters[32 * index +: 32] = 32'h0200_0000 + index;
    for (int index = 0; index < 6; index++) mpcp_counters[32 * index +: 32] = 32'h0300_0000 + index;
    for (int index = 0; index < 4; index++) us_counters[32 * index +: 32] = 32'h0400_0000 + index;
    #20000;
    @(negedge clk_core);
    core_rst = 1'b0;
    @(negedge clk_reg);
    reg_rst = 1'b0;

    // Reset values and identifier
    repeat (3) @(negedge clk_reg);
    check(((^{reg_ack, reg_rdata, reg_irq, reg_wake}) !== 1'bx), "no unknown port output after reset");
    check(((^cfg_report_thresholds) !== 1'bx), "no unknown threshold after reset");
    check(((^{cfg_fec_enable, cfg_us_1g, cfg_mac_base, cfg_drift_threshold, cfg_time_offset,
                       cfg_sync_blocks, cfg_reg_timeout, cfg_discovery_enable, cfg_deregister, cfg_report_sets}) !== 1'bx),
          "no unknown configuration after reset");
    check(((^{llid_wr_en, llid_wr_index, llid_wr_data, oam_rx_rd_addr, oam_rx_release, oam_tx_wr_en,
                       oam_tx_wr_addr, oam_tx_wr_data, oam_tx_send, oam_tx_length}) !== 1'bx),
          "no unknown strobe after reset");
    read_expect(12'h000, 32'h464F_4E55, "ID");
    read_expect(12'h001, 32'd0, "CTRL reset");
    read_expect(12'h00A, 32'd8, "DRIFT_THRESHOLD reset");
    read_expect(12'h00C, 32'd64, "SYNC_LENGTH reset");
    read_expect(12'h00D, 32'd3052, "REG_TIMEOUT reset");
    read_expect(12'h004, {16'h0521, 11'd0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1}, "STATUS");
    read_expect(12'h005, 32'h1234_5678, "LOCAL_TIME");

    // Configuration registers reach their ports
    write_register(12'h001, 32'h0000_0007);
    write_register(12'h008, 32'h3456_7890);
    write_register(12'h009, 32'hFFFF_0012);
    write_register(12'h00B, 32'h0001_FFFE);
    write_register(12'h00E, 32'h0000_0003);
    check(cfg_fec_enable && cfg_us_1g && cfg_discovery_enable, "CTRL bits");
    check(cfg_mac_base == 48'h0012_3456_7890, "MAC base");
    check(cfg_time_offset == 16'hFFFE && cfg_report_sets == 2'd3, "TIME_OFFSET and REPORT_CTRL");
    read_expect(12'h009, 32'h0000_0012, "MAC_HIGH reserved bits");
    read_expect(12'h001, 32'h0000_0007, "CTRL read back");

    // DEREGISTER is a pulse and reads 0
    write_register(12'h001, 32'h0000_000C);
    check(deregister_pulses == 1, "one DEREGISTER pulse");
    read_expect(12'h001, 32'h0000_0004, "DEREGISTER reads 0");

    // Thresholds: queue 5, set 2 at 0x036; set 3 is unused
    write_register(12'h036, 32'hABCD_1234);
    write_register(12'h037, 32'h0000_5555);
    check(cfg_report_thresholds[(5 * 3 + 2) * 16 +: 16] == 16'h1234, "threshold q5 s2 placed");
    read_expect(12'h036, 32'h0000_1234, "threshold read back");
    read_expect(12'h037, 32'd0, "unused threshold slot");

    // LLID entries
    write_register(12'h013, 32'hFFFF_7FFE);
    check(llid_table[18 * 3 +: 18] == {1'b1, 1'b1, 16'h7FFE}, "LLID entry written");
    read_expect(12'h013, 32'h0003_7FFE, "LLID entry read back");

    // Counters and unused addresses
    read_expect(12'h040, 32'h0100_0000, "first downstream counter");
    read_expect(12'h047, 32'h0100_0007, "last downstream counter");
    read_expect(12'h049, 32'h0200_0001, "FEC counter");
    read_expect(12'h04A, 32'h0300_0000, "first MPCP counter");
    read_expect(12'h04F, 32'h0300_0005, "last MPCP counter");
    read_expect(12'h053, 32'h0400_0003, "last upstream counter");
    read_expect(12'h054, 32'd0, "past the counters");
    read_expect(12'h006, 32'd0, "unused control address");
    read_expect(12'h100, 32'd0, "unused high address");
    write_register(12'h100, 32'hFFFF_FFFF);
    read_expect(12'h000, 32'h464F_4E55, "write to an unused address ignored");

    // OAM mailboxes
    read_expect(12'h080, {16'd0, 8'd77, 7'd0, 1'b1}, "OAM_RX_STATUS");
    read_expect(12'h0A7, {27'h5A5_A5A5, 5'd7}, "OAM_RX_DATA word 7");
    wake_cycles = 0;
    fork
      write_register(12'h081, 32'd1);
      begin
        while (!oam_rx_release) begin
          @(posedge clk_core);
          if (reg_wake[2]) wake_cycles++;
        end
      end
    join
    check(release_count == 1 && wake_cycles >= 2, "release waits for the dsmac clock");
    write_register(12'h0E3, 32'hCAFE_0003);
    write_register(12'h0C0, 32'h8000_0040);
    check(tx_writes == 1 && tx_memory[3] == 32'hCAFE_0003, "OAM transmit word written");
    check(send_count == 1 && oam_tx_length == 8'h40, "OAM send strobe and length");
    oam_tx_busy = 1'b1;
    write_register(12'h0C0, 32'h8000_0041);
    check(send_count == 1, "send ignored while busy");
    read_expect(12'h0C0, 32'h8000_0040, "OAM_TX_CTRL keeps its length while busy");
    oam_tx_busy = 1'b0;
    check(release_unclocked == 0, "region strobes only on a running region clock");
    repeat (12) @(posedge clk_core);
    check(reg_wake == 4'b0000, "wake released after the hold");

    // Interrupts
    pulse_event(3);
    pulse_event(8);
    read_expect(12'h002, 32'h0000_0108, "IRQ_STATUS set by events");
    check(!reg_irq, "no interrupt while disabled");
    write_register(12'h003, 32'h0000_0008);
    repeat (8) @(posedge clk_reg);
    check(reg_irq, "interrupt raised when enabled");
    write_register(12'h002, 32'h0000_0008);
    repeat (8) @(posedge clk_reg);
    check(!reg_irq, "interrupt cleared by write one");
    read_expect(12'h002, 32'h0000_0100, "other status bit kept");
    @(negedge clk_core);
    events[5] = 1'b1;
    repeat (20) @(negedge clk_core);
    events[5] = 1'b0;
    write_register(12'h002, 32'h0000_0020);
    read_expect(12'h002, 32'h0000_0100, "a held event sets its bit once");

    // Register-domain reset keeps the configuration
    @(negedge clk_reg);
    reg_rst = 1'b1;
    repeat (3) @(negedge clk_reg);
    check(!reg_ack && !reg_irq, "port quiet in reset");
    reg_rst = 1'b0;
    read_expect(12'h008, 32'h3456_7890, "configuration kept over a register reset");

    // Core reset returns the configuration, and a request raised meanwhile waits
    @(negedge clk_core);
    core_rst = 1'b1;
    @(negedge clk_reg);
    reg_rst = 1'b1;
    fork
      read_expect(12'h008, 32'd0, "access made during reset completes after it");
      begin
        repeat (20) @(negedge clk_reg);
        check(!reg_ack, "no acknowledge during reset");
        @(negedge clk_core);
        core_rst = 1'b0;
        @(negedge clk_reg);
        reg_rst = 1'b0;
      end
    join
    read_expect(12'h00A, 32'd8, "DRIFT_THRESHOLD back to reset");

    if (errors == 0) begin
      $display("UNIT PASS reg_bridge");
    end else begin
      $display("UNIT FAIL reg_bridge (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(64'd100_000_000);
    $display("UNIT FAIL reg_bridge (watchdog)");
    $finish;
  end

endmodule
