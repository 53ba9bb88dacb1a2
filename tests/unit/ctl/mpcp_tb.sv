// Unit test of onu_mpcp
`timescale 1ps / 1ps

module mpcp_tb;

  localparam int PERIOD = 941;
  localparam logic [47:0] MAC_BASE = 48'h0012_3456_7890;
  localparam logic [47:0] MAC_CONTROL = 48'h0180_C200_0001;
  localparam int REQUEST_QUANTA = 40;

  logic        clk;
  logic        rst;
  logic        rx_lock_core;
  logic        mpcp_rx_valid;
  logic [15:0] mpcp_rx_data;
  logic        mpcp_rx_first;
  logic        mpcp_rx_last;
  logic        mpcp_rx_ok;
  logic [2:0]  mpcp_rx_link;
  logic [15:0] cfg_drift_threshold;
  logic [15:0] cfg_time_offset;
  logic [15:0] cfg_reg_timeout;
  logic        cfg_discovery_enable;
  logic        cfg_deregister;
  logic        llid_wr_en;
  logic [2:0]  llid_wr_index;
  logic [17:0] llid_wr_data;
  logic [143:0] llid_table;
  logic        registered;
  logic [15:0] assigned_llid;
  logic [31:0] local_time;
  logic        tq_tick;
  logic        grant_start;
  logic [15:0] grant_length;
  logic        grant_force_report;
  logic        grant_discovery;
  logic        grant_soon;
  logic [1:0]  mpcp_tx_kind;
  logic [15:0] mpcp_tx_llid;
  logic [15:0] mpcp_tx_sync_time;
  logic [7:0]  mpcp_tx_flags;
  logic        mpcp_tx_pending;
  logic        mpcp_tx_sent;
  logic [191:0] mpcp_counters;
  logic        ev_drift;
  logic        ev_registered;
  logic        ev_deregistered;
  logic        ev_grant_dropped;
  logic        ev_grant_late;

  int errors;
  longint cycle;
  logic clk_parse;
  logic parse_on;

  // The parser clock stops when the bench says so, as the dsmac gate would.
  assign clk_parse = clk & parse_on;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  onu_mpcp u_dut (
    .clk                 (clk),
    .clk_parse           (clk_parse),
    .rst                 (rst),
    .rx_lock_core        (rx_lock_core),
    .mpcp_rx_valid       (mpcp_rx_valid),
    .mpcp_rx_data        (mpcp_rx_data),
    .mpcp_rx_first       (mpcp_rx_first),
    .mpcp_rx_last        (mpcp_rx_last),
    .mpcp_rx_ok          (mpcp_rx_ok),
    .mpcp_rx_odd         (1'b0),
    .mpcp_rx_link        (mpcp_rx_link),
    .cfg_mac_base        (MAC_BASE),
    .cfg_drift_threshold (cfg_drift_threshold),
    .cfg_time_offset     (cfg_time_offset),
    .cfg_reg_timeout     (cfg_reg_timeout),
    .cfg_discovery_enable(cfg_discovery_enable),
    .cfg_deregister      (cfg_deregister),
    .llid_wr_en          (llid_wr_en),
    .llid_wr_index       (llid_wr_index),
    .llid_wr_data        (llid_wr_data),
    .llid_table          (llid_table),
    .registered          (registered),
    .assigned_llid       (assigned_llid),
    .local_time          (local_time),
    .tq_tick             (tq_tick),
    .grant_start         (grant_start),
    .grant_length        (grant_length),
    .grant_force_report  (grant_force_report),
    .grant_discovery     (grant_discovery),
    .grant_soon          (grant_soon),
    .mpcp_tx_kind        (mpcp_tx_kind),
    .mpcp_tx_llid        (mpcp_tx_llid),
    .mpcp_tx_sync_time   (mpcp_tx_sync_time),
    .mpcp_tx_flags       (mpcp_tx_flags),
    .mpcp_tx_pending     (mpcp_tx_pending),
    .mpcp_tx_sent        (mpcp_tx_sent),
    .mpcp_counters       (mpcp_counters),
    .ev_drift            (ev_drift),
    .ev_registered       (ev_registered),
    .ev_deregistered     (ev_deregistered),
    .ev_grant_dropped    (ev_grant_dropped),
    .ev_grant_late       (ev_grant_late)
  );

  // Checks
  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL %s (cycle %0d, local time %0d)", what, cycle, local_time);
      errors++;
    end
  endtask

  function automatic logic [31:0] counter(input int index);
    return mpcp_counters[32 * index +: 32];
  endfunction

  // Grant monitor
  int          starts_seen;
  logic [31:0] last_start_time;
  logic [15:0] last_start_length;
  logic        last_start_force;
  logic        last_start_discovery;
  int          drift_events;
  int          late_events;
  int          dropped_events;
  int          registered_events;
  int          deregistered_events;

  always @(negedge clk) begin
    if (!rst) begin
      if (grant_start) begin
        starts_seen++;
        last_start_time = local_time;
        last_start_length = grant_length;
        last_start_force = grant_force_report;
        last_start_discovery = grant_discovery;
      end
      if (ev_drift) drift_events++;
      if (ev_grant_late) late_events++;
      if (ev_grant_dropped) dropped_events++;
      if (ev_registered) registered_events++;
      if (ev_deregistered) deregistered_events++;
    end
  end

  // Frames
  logic [7:0] octets[64];
  int         frame_words;
  longint     timestamp_cycle;

  task automatic frame_header(input logic [47:0] da, input logic [15:0] opcode, input logic [31:0] timestamp);
    for (int index = 0; index < 64; index++) begin
      octets[index] = 8'h00;
    end
    for (int index = 0; index < 6; index++) begin
      octets[index] = da[47 - 8 * index -: 8];
      octets[6 + index] = 8'hA0 + 8'(index);
    end
    octets[12] = 8'h88;
    octets[13] = 8'h08;
    octets[14] = opcode[15:8];
    octets[15] = opcode[7:0];
    for (int index = 0; index < 4; index++) begin
      octets[16 + index] = timestamp[31 - 8 * index -: 8];
    end
    frame_words = 32;
  endtask

  task automatic put_grant(input int grant, input logic [31:0] start, input logic [15:0] length);
    for (int index = 0; index < 4; index++) begin
      octets[21 + 6 * grant + index] = start[31 - 8 * index -: 8];
    end
    octets[25 + 6 * grant] = length[15:8];
    octets[26 + 6 * grant] = length[7:0];
  endtask

  // Words go in one a cycle, with a one-cycle gap after every fourth word as at line rate.
  task automatic send_frame(input logic ok, input logic [2:0] link);
    for (int word = 0; word < frame_words; word++) begin
      @(negedge clk);
      mpcp_rx_valid = 1'b1;
      mpcp_rx_data = {octets[2 * word], octets[2 * word + 1]};
      mpcp_rx_first = word == 0;
      mpcp_rx_last = word == frame_words - 1;
      mpcp_rx_ok = ok;
      mpcp_rx_link = link;
      if (word == 9) begin
        timestamp_cycle = cycle + 1;
      end
      if (word % 4 == 3 && word != frame_words - 1) begin
        @(negedge clk);
        mpcp_rx_valid = 1'b0;
      end
    end
    @(negedge clk);
    mpcp_rx_valid = 1'b0;
    mpcp_rx_first = 1'b0;
    mpcp_rx_last = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Local time expected from a timestamp whose word 9 the parser took at timestamp_cycle.
  // Local time is the timestamp plus the offset plus CROSSING_QUANTA at the crossing of
  // the timestamp's block, which in the full block comes LOAD_LEAD edges before that.
  localparam int CROSSING_QUANTA = 3;
  localparam int LOAD_LEAD = 10;

  function automatic logic [31:0] expected_time(input logic [31:0] timestamp, input logic [15:0] offset);
    longint elapsed;
    elapsed = cycle - timestamp_cycle + LOAD_LEAD;
    return timestamp + {{16{offset[15]}}, offset} + 32'(CROSSING_QUANTA) + 32'(elapsed / 17);
  endfunction

  task automatic wait_local_time(input logic [31:0] target);
    int guard;
    guard = 0;
    while (local_time != target && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
  endtask

  logic [31:0] base_time;
  logic [31:0] start_time;
  int          starts_before;
  int          phase_errors;
  logic [31:0] previous_time;
  int          ticks;

  initial begin
    errors = 0;
    cycle = 0;
    starts_seen = 0;
    drift_events = 0;
    late_events = 0;
    dropped_events = 0;
    registered_events = 0;
    deregistered_events = 0;
    rst = 1'b1;
    parse_on = 1'b1;
    rx_lock_core = 1'b1;
    mpcp_rx_valid = 1'b0;
    mpcp_rx_data = '0;
    mpcp_rx_first = 1'b0;
    mpcp_rx_last = 1'b0;
    mpcp_rx_ok = 1'b0;
    mpcp_rx_link = '0;
    cfg_drift_threshold = 16'd8;
    cfg_time_offset = 16'd0;
    cfg_reg_timeout = 16'd0;
    cfg_discovery_enable = 1'b0;
    cfg_deregister = 1'b0;
    llid_wr_en = 1'b0;
    llid_wr_index = '0;
    llid_wr_data = '0;
    mpcp_tx_sent = 1'b0;
    wait_cycles(5);
    rst = 1'b0;

    // Reset state
    // An unknown bit makes the reduction XOR unknown, which only the four-state run can see.
    check(local_time == 32'd0 && !registered && mpcp_tx_kind == 2'd0, "reset state");
    check(((^llid_table) !== 1'bx) && ((^mpcp_counters) !== 1'bx), "no unknown table or counter after reset");
    check(((^{registered, assigned_llid, local_time, tq_tick, grant_start, grant_length,
               grant_force_report, grant_discovery, grant_soon}) !== 1'bx),
          "no unknown time or grant output after reset");
    check(((^{mpcp_tx_kind, mpcp_tx_llid, mpcp_tx_sync_time, mpcp_tx_flags, mpcp_tx_pending,
               ev_drift, ev_registered, ev_deregistered, ev_grant_dropped, ev_grant_late}) !== 1'bx),
          "no unknown request or event after reset");

    // Local time counts one quantum every 17 cycles
    wait_local_time(32'd2);
    previous_time = local_time;
    ticks = 0;
    phase_errors = 0;
    for (int step = 0; step < 17 * 6; step++) begin
      @(negedge clk);
      if (tq_tick) begin
        ticks++;
        if (local_time != previous_time + 32'd1) phase_errors++;
        previous_time = local_time;
      end else if (local_time != previous_time) begin
        phase_errors++;
      end
    end
    check(ticks == 6 && phase_errors == 0, "one tick every 17 cycles");

    // Discovery GATE sets local time and starts REGISTER_REQ
    cfg_discovery_enable = 1'b1;
    cfg_time_offset = 16'hFFFE;
    base_time = 32'h0100_0000;
    frame_header(MAC_CONTROL, 16'h0002, base_time);
    octets[20] = 8'h09;
    put_grant(0, base_time + 32'd400, 16'd300);
    octets[27] = 8'h00;
    octets[28] = 8'h10;
    send_frame(1'b1, 3'd7);
    wait_cycles(10);
    check(local_time == expected_time(base_time, 16'hFFFE), "local time from a discovery GATE");
    check(counter(0) == 32'd1, "GATE counted");
    check(mpcp_tx_kind == 2'd1 && mpcp_tx_pending && mpcp_tx_flags == 8'd1, "REGISTER_REQ requested");
    check(drift_events == 0, "no drift alarm before registration");
    check(grant_soon == 1'b0, "no wake long before the discovery grant");
    starts_before = starts_seen;
    wait_local_time(base_time + 32'd400 + 32'd300);
    check(starts_seen == starts_before + 1, "one discovery grant");
    check(last_start_discovery && last_start_length == 16'(16 + REQUEST_QUANTA), "discovery grant flags and length");
    check(last_start_time >= base_time + 32'd400 && last_start_time <= base_time + 32'd700 - 32'(16 + REQUEST_QUANTA),
          "discovery grant inside the window");
    @(negedge clk);
    mpcp_tx_sent = 1'b1;
    @(negedge clk);
    check(mpcp_tx_kind == 2'd0, "REGISTER_REQ cleared when sent");
    wait_cycles(3);
    mpcp_tx_sent = 1'b0;

    // REGISTER to another address is ignored, to the own address registers
    frame_header(MAC_BASE ^ 48'h100, 16'h0005, local_time);
    octets[20] = 8'h05;
    octets[21] = 8'h21;
    octets[22] = 8'd1;
    send_frame(1'b1, 3'd7);
    wait_cycles(6);
    check(!registered, "REGISTER to another ONU ignored");
    frame_header(MAC_BASE, 16'h0005, local_time);
    octets[20] = 8'h05;
    octets[21] = 8'h21;
    octets[22] = 8'd1;
    octets[23] = 8'h01;
    octets[24] = 8'h40;
    @(negedge clk);
    send_frame(1'b1, 3'd7);
    wait_cycles(6);
    check(registered && assigned_llid == 16'h0521, "registered with the assigned LLID");
    check(llid_table[17:0] == {1'b0, 1'b1, 16'h0521}, "LLID entry 0 written");
    check(mpcp_tx_kind == 2'd2 && mpcp_tx_llid == 16'h0521 && mpcp_tx_sync_time == 16'h0140, "REGISTER_ACK requested");
    check(registered_events == 1 && counter(4) == 32'd1, "registration counted");
    mpcp_tx_sent = 1'b1;
    wait_cycles(2);
    mpcp_tx_sent = 1'b0;
    check(mpcp_tx_kind == 2'd0, "REGISTER_ACK cleared when sent");

    // Normal GATE: grants start exactly when local time reaches them
    frame_header(MAC_BASE, 16'h0002, local_time + 32'd3);
    octets[20] = 8'h22;
    start_time = local_time + 32'd120;
    put_grant(0, start_time, 16'd50);
    put_grant(1, start_time + 32'd80, 16'd20);
    starts_before = starts_seen;
    send_frame(1'b1, 3'd0);
    wait_cycles(4);
    check(counter(0) == 32'd2, "GATEs counted");
    check(!grant_soon, "no wake 120 quanta ahead");
    wait_local_time(start_time - 32'd30);
    @(negedge clk);
    check(grant_soon, "wake 30 quanta ahead");
    wait_local_time(start_time + 32'd200);
    check(starts_seen == starts_before + 2, "two grants started");
    check(last_start_time == start_time + 32'd80 && last_start_length == 16'd20 && last_start_force,
          "second grant at its start with its force-report flag");

    // A GATE on another LLID entry gives no grant
    frame_header(MAC_BASE, 16'h0002, local_time);
    octets[20] = 8'h01;
    put_grant(0, local_time + 32'd60, 16'd10);
    starts_before = starts_seen;
    send_frame(1'b1, 3'd3);
    wait_cycles(17 * 70);
    check(starts_seen == starts_before, "GATE on another LLID entry ignored");

    // List full: four grants listed, then two more dropped
    frame_header(MAC_BASE, 16'h0002, local_time);
    octets[20] = 8'h03;
    start_time = local_time + 32'd300;
    put_grant(0, start_time, 16'd10);
    put_grant(1, start_time + 32'd20, 16'd10);
    put_grant(2, start_time + 32'd40, 16'd10);
    starts_before = starts_seen;
    send_frame(1'b1, 3'd0);
    frame_header(MAC_BASE, 16'h0002, local_time);
    octets[20] = 8'h03;
    put_grant(0, start_time + 32'd60, 16'd10);
    put_grant(1, start_time + 32'd80, 16'd10);
    put_grant(2, start_time + 32'd100, 16'd10);
    wait_cycles(10);
    send_frame(1'b1, 3'd0);
    wait_cycles(6);
    check(counter(1) == 32'd2 && dropped_events == 1, "two grants dropped on a full list");
    wait_local_time(start_time + 32'd120);
    check(starts_seen == starts_before + 4, "four listed grants started");

    // Grants whose start passed before their GATE are discarded, near or far
    frame_header(MAC_BASE, 16'h0002, local_time);
    octets[20] = 8'h02;
    put_grant(0, local_time - 32'd20, 16'd10);
    put_grant(1, local_time - 32'd3, 16'd11);
    starts_before = starts_seen;
    send_frame(1'b1, 3'd0);
    wait_cycles(10);
    check(late_events == 2 && counter(2) == 32'd2, "both passed grants discarded and counted");
    check(starts_seen == starts_before, "no passed grant started");

    // A forward correction within the threshold over a pending start still starts it
    base_time = local_time;
    frame_header(MAC_BASE, 16'h0002, base_time);
    octets[20] = 8'h01;
    put_grant(0, base_time + 32'd40, 16'd12);
    starts_before = starts_seen;
    send_frame(1'b1, 3'd0);
    wait_local_time(base_time + 32'd36);
    cfg_time_offset = 16'd0;
    frame_header(MAC_BASE, 16'h0002, local_time + 32'd6 - 32'(CROSSING_QUANTA));
    octets[20] = 8'h00;
    send_frame(1'b1, 3'd0);
    wait_cycles(10);
    check(drift_events == 0, "small correction raises no drift");
    check(starts_seen == starts_before + 1 && last_start_length == 16'd12, "start jumped over by a small correction");
    check(last_start_time > base_time + 32'd40, "start reached by the correction, not by counting");

    // A large correction raises the drift alarm
    start_time = local_time + 32'd1000;
    frame_header(MAC_BASE, 16'h0002, start_time);
    octets[20] = 8'h00;
    send_frame(1'b1, 3'd0);
    wait_cycles(8);
    check(drift_events == 1 && counter(3) == 32'd1, "drift alarm on a large correction");
    check(local_time == expected_time(start_time, 16'd0), "local time follows the correction");

    // Malformed frames are counted, bad CRC frames are not
    frame_header(MAC_BASE, 16'h0003, local_time);
    send_frame(1'b1, 3'd0);
    frame_header(MAC_BASE, 16'h0002, local_time);
    octets[20] = 8'h05;
    send_frame(1'b1, 3'd0);
    frame_header(MAC_BASE, 16'h0002, local_time + 32'd5000);
    send_frame(1'b0, 3'd0);
    frame_header(MAC_BASE, 16'h0002, local_time);
    frame_words = 20;
    send_frame(1'b1, 3'd0);
    wait_cycles(6);
    check(counter(5) == 32'd3, "bad opcode, grant count and length discarded");
    check(drift_events == 1, "frame with a bad CRC leaves local time alone");

    // A register write to entry 0 loses against REGISTER in the same cycle
    @(negedge clk);
    llid_wr_en = 1'b1;
    llid_wr_index = 3'd5;
    llid_wr_data = {1'b1, 1'b1, 16'h7FFE};
    @(negedge clk);
    llid_wr_en = 1'b0;
    check(llid_table[5 * 18 +: 18] == {1'b1, 1'b1, 16'h7FFE}, "LLID entry written from the register port");

    // DEREGISTER clears registration, entry 0 and the list
    frame_header(MAC_BASE, 16'h0002, local_time);
    octets[20] = 8'h01;
    put_grant(0, local_time + 32'd200, 16'd10);
    send_frame(1'b1, 3'd0);
    wait_cycles(4);
    @(negedge clk);
    cfg_deregister = 1'b1;
    @(negedge clk);
    cfg_deregister = 1'b0;
    wait_cycles(3);
    check(!registered && llid_table[17:0] == 18'd0 && deregistered_events == 1, "deregistered by DEREGISTER");
    starts_before = starts_seen;
    wait_cycles(17 * 220);
    check(starts_seen == starts_before, "list cleared on deregistration");

    // Second registration, then REGISTER and a register write hit entry 0 together
    frame_header(MAC_BASE, 16'h0005, local_time);
    octets[20] = 8'h06;
    octets[21] = 8'h02;
    octets[22] = 8'd1;
    fork
      send_frame(1'b1, 3'd7);
      begin
        wait (u_dut.register_commit === 1'b1);
        llid_wr_en = 1'b1;
        llid_wr_index = 3'd0;
        llid_wr_data = {1'b0, 1'b1, 16'h1111};
        @(negedge clk);
        llid_wr_en = 1'b0;
      end
    join
    wait_cycles(4);
    check(registered && llid_table[17:0] == {1'b0, 1'b1, 16'h0602}, "REGISTER wins entry 0");

    // A parser clock that stops right after the last word still gives one commit
    frame_header(MAC_BASE, 16'h0002, local_time);
    octets[20] = 8'h00;
    start_time = counter(0);
    for (int word = 0; word < frame_words; word++) begin
      @(negedge clk);
      mpcp_rx_valid = 1'b1;
      mpcp_rx_data = {octets[2 * word], octets[2 * word + 1]};
      mpcp_rx_first = word == 0;
      mpcp_rx_last = word == frame_words - 1;
      mpcp_rx_ok = 1'b1;
      mpcp_rx_link = 3'd0;
    end
    @(negedge clk);
    parse_on = 1'b0;
    mpcp_rx_valid = 1'b0;
    mpcp_rx_last = 1'b0;
    wait_cycles(40);
    check(counter(0) == start_time + 32'd1, "one commit with the parser clock stopped");
    parse_on = 1'b1;
    wait_cycles(40);
    check(counter(0) == start_time + 32'd1, "still one commit after the parser clock returns");

    // GATE timeout deregisters
    cfg_reg_timeout = 16'd1;
    wait_cycles(17 * 1000);
    check(registered, "still registered before the timeout");
    wait_cycles(17 * 30);
    check(!registered && deregistered_events == 2, "deregistered by the GATE timeout");

    if (errors == 0) begin
      $display("UNIT PASS mpcp");
    end else begin
      $display("UNIT FAIL mpcp (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $display("UNIT FAIL mpcp (watchdog)");
    $finish;
  end

endmodule
