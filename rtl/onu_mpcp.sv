// Multipoint control engine of the ONU.
// The parser runs on the downstream MAC clock and hands each checked MPCPDU to the ungated
// part through toggles. Local time, the grant list and comparator, registration with its
// timeout, the LLID table and the counters stay ungated, so they keep running while the
// downstream regions sleep.
module onu_mpcp
  import onu_pkg::*;
(
  input  logic        clk,
  input  logic        clk_parse,
  input  logic        rst,
  input  logic        rx_lock_core,
  input  logic        mpcp_rx_valid,
  input  logic [15:0] mpcp_rx_data,
  input  logic        mpcp_rx_first,
  input  logic        mpcp_rx_last,
  input  logic        mpcp_rx_ok,
  input  logic        mpcp_rx_odd,
  input  logic [2:0]  mpcp_rx_link,
  input  logic [47:0] cfg_mac_base,
  input  logic [15:0] cfg_drift_threshold,
  input  logic [15:0] cfg_time_offset,
  input  logic [15:0] cfg_reg_timeout,
  input  logic        cfg_discovery_enable,
  input  logic        cfg_deregister,
  input  logic        llid_wr_en,
  input  logic [2:0]  llid_wr_index,
  input  logic [LLID_ENTRY_WIDTH-1:0] llid_wr_data,
  output logic [LLID_ENTRIES*LLID_ENTRY_WIDTH-1:0] llid_table,
  output logic        registered,
  output logic [15:0] assigned_llid,
  output logic [31:0] local_time,
  output logic        tq_tick,
  output logic        grant_start,
  output logic [15:0] grant_length,
  output logic        grant_force_report,
  output logic        grant_discovery,
  output logic        grant_soon,
  output logic [1:0]  mpcp_tx_kind,
  output logic [15:0] mpcp_tx_llid,
  output logic [15:0] mpcp_tx_sync_time,
  output logic [7:0]  mpcp_tx_flags,
  output logic        mpcp_tx_pending,
  input  logic        mpcp_tx_sent,
  output logic [6*32-1:0] mpcp_counters,
  output logic        ev_drift,
  output logic        ev_registered,
  output logic        ev_deregistered,
  output logic        ev_grant_dropped,
  output logic        ev_grant_late
);

  localparam logic [1:0] KIND_DISCARD = 2'd0;
  localparam logic [1:0] KIND_GATE = 2'd1;
  localparam logic [1:0] KIND_REGISTER = 2'd2;

  // Parser
  logic             ts_toggle;
  logic [31:0]      timestamp;
  logic             result_toggle;
  logic [1:0]       result_kind;
  logic             result_own;
  logic             result_link_zero;
  logic [25:0][7:0] octets;

  onu_mpcp_parser u_parser (
    .clk             (clk_parse),
    .rst             (rst),
    .rx_lock_core    (rx_lock_core),
    .mpcp_rx_valid   (mpcp_rx_valid),
    .mpcp_rx_data    (mpcp_rx_data),
    .mpcp_rx_first   (mpcp_rx_first),
    .mpcp_rx_last    (mpcp_rx_last),
    .mpcp_rx_ok      (mpcp_rx_ok),
    .mpcp_rx_odd     (mpcp_rx_odd),
    .mpcp_rx_link    (mpcp_rx_link),
    .cfg_mac_base    (cfg_mac_base[47:3]),
    .ts_toggle       (ts_toggle),
    .timestamp       (timestamp),
    .result_toggle   (result_toggle),
    .result_kind     (result_kind),
    .result_own      (result_own),
    .result_link_zero(result_link_zero),
    .field_octets    (octets)
  );

  // Parser events
  logic ts_seen;
  logic result_seen;
  logic ts_event;
  logic result_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      ts_seen <= 1'b0;
      result_seen <= 1'b0;
    end else begin
      ts_seen <= ts_toggle;
      result_seen <= result_toggle;
    end
  end

  assign ts_event = ts_toggle ^ ts_seen;
  assign result_event = result_toggle ^ result_seen;

  // Committed frames
  logic gate_commit;
  logic register_commit;
  logic discard;
  logic commit;

  assign gate_commit = result_event & (result_kind == KIND_GATE);
  assign register_commit = result_event & (result_kind == KIND_REGISTER);
  assign discard = result_event & (result_kind == KIND_DISCARD);
  assign commit = gate_commit | register_commit;

  // GATE fields
  // Octet k of the field buffer is octet 20 + k of the frame.
  logic [2:0]       gate_grants;
  logic             gate_discovery;
  logic [3:0][49:0] gate_entries;
  logic [31:0]      window_start;
  logic [15:0]      window_length;
  logic [15:0]      discovery_sync_time;

  assign gate_grants = octets[0][2:0];
  assign gate_discovery = octets[0][3];

  always_comb begin
    for (int grant = 0; grant < 4; grant++) begin
      gate_entries[grant] = {1'b0,
                             octets[0][4 + grant],
                             octets[5 + 6 * grant],
                             octets[6 + 6 * grant],
                             octets[1 + 6 * grant],
                             octets[2 + 6 * grant],
                             octets[3 + 6 * grant],
                             octets[4 + 6 * grant]};
    end
  end

  assign window_start = gate_entries[0][31:0];
  assign window_length = gate_entries[0][47:32];
  assign discovery_sync_time = {octets[7], octets[8]};

  // REGISTER fields
  logic [15:0] register_llid;
  logic [7:0]  register_flags;
  logic [15:0] register_sync_time;

  assign register_llid = {octets[0], octets[1]};
  assign register_flags = octets[2];
  assign register_sync_time = {octets[3], octets[4]};

  // Local time
  logic tick_pending;
  logic correction_fits;

  onu_mpcp_time u_time (
    .clk                (clk),
    .rst                (rst),
    .ts_event           (ts_event),
    .timestamp          (timestamp),
    .cfg_time_offset    (cfg_time_offset),
    .commit             (commit),
    .drift_check        (registered),
    .cfg_drift_threshold(cfg_drift_threshold),
    .local_time         (local_time),
    .tq_tick            (tq_tick),
    .tick_pending       (tick_pending),
    .correction_fits    (correction_fits),
    .ev_drift           (ev_drift)
  );

  // Grant list
  logic             list_clear;
  logic             discovery_push;
  logic [49:0]      discovery_grant;
  logic             gate_push;
  logic             push_valid;
  logic [2:0]       push_count;
  logic [3:0][49:0] push_grants;
  logic             discovery_listed;
  logic [2:0]       dropped_count;
  logic             late_discovery;

  assign gate_push = gate_commit & !gate_discovery & result_link_zero & registered & (gate_grants != 3'd0);
  assign push_valid = gate_push | discovery_push;
  assign push_count = gate_push ? gate_grants : 3'd1;

  always_comb begin
    push_grants = gate_entries;
    if (!gate_push) begin
      push_grants[0] = discovery_grant;
    end
  end

  onu_mpcp_grants u_grants (
    .clk                (clk),
    .rst                (rst),
    .local_time         (local_time),
    .tick_pending       (tick_pending),
    .overwrite          (commit),
    .correction_fits    (correction_fits),
    .clear              (list_clear),
    .push_valid         (push_valid),
    .push_count         (push_count),
    .push_grants        (push_grants),
    .grant_start        (grant_start),
    .grant_length       (grant_length),
    .grant_force_report (grant_force_report),
    .grant_discovery    (grant_discovery),
    .grant_soon         (grant_soon),
    .discovery_listed   (discovery_listed),
    .ev_grant_dropped   (ev_grant_dropped),
    .dropped_count      (dropped_count),
    .ev_grant_late      (ev_grant_late),
    .late_discovery     (late_discovery)
  );

  // Registration
  onu_mpcp_registration u_registration (
    .clk                 (clk),
    .rst                 (rst),
    .tq_tick             (tq_tick),
    .cfg_mac_low         (cfg_mac_base[15:0]),
    .cfg_reg_timeout     (cfg_reg_timeout),
    .cfg_discovery_enable(cfg_discovery_enable),
    .cfg_deregister      (cfg_deregister),
    .gate_commit         (gate_commit),
    .gate_discovery      (gate_discovery),
    .gate_link_zero      (result_link_zero),
    .window_start        (window_start),
    .window_length       (window_length),
    .discovery_sync_time (discovery_sync_time),
    .register_commit     (register_commit),
    .register_own        (result_own),
    .register_llid       (register_llid),
    .register_flags      (register_flags),
    .register_sync_time  (register_sync_time),
    .discovery_listed    (discovery_listed),
    .late_discovery      (late_discovery),
    .mpcp_tx_sent        (mpcp_tx_sent),
    .llid_wr_en          (llid_wr_en),
    .llid_wr_index       (llid_wr_index),
    .llid_wr_data        (llid_wr_data),
    .registered          (registered),
    .assigned_llid       (assigned_llid),
    .llid_table          (llid_table),
    .list_clear          (list_clear),
    .discovery_push      (discovery_push),
    .discovery_grant     (discovery_grant),
    .mpcp_tx_kind        (mpcp_tx_kind),
    .mpcp_tx_llid        (mpcp_tx_llid),
    .mpcp_tx_sync_time   (mpcp_tx_sync_time),
    .mpcp_tx_flags       (mpcp_tx_flags),
    .ev_registered       (ev_registered),
    .ev_deregistered     (ev_deregistered)
  );

  assign mpcp_tx_pending = mpcp_tx_kind != 2'd0;

  // Counters
  // 0 GATEs, 1 grants dropped, 2 grants late, 3 drift alarms, 4 registrations, 5 discards.
  // Dropped grants arrive up to four at a time and are counted one a cycle.
  logic [5:0][31:0] counters;
  logic [5:0]       increments;
  logic [2:0]       drops_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      drops_waiting <= 3'd0;
    end else begin
      drops_waiting <= drops_waiting - {2'b00, increments[1]} + dropped_count;
    end
  end

  assign increments[0] = gate_commit;
  assign increments[1] = drops_waiting != 3'd0;
  assign increments[2] = ev_grant_late;
  assign increments[3] = ev_drift;
  assign increments[4] = ev_registered;
  assign increments[5] = discard;

  logic [5:0][31:0] counters_next;

  for (genvar index = 0; index < 6; index++) begin : g_counter
    onu_mpcp_increment #(
      .WIDTH(32)
    ) u_increment (
      .enable(increments[index]),
      .value (counters[index]),
      .result(counters_next[index])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counters <= '0;
    end else begin
      counters <= counters_next;
    end
  end

  assign mpcp_counters = counters;

endmodule
