// Discovery, registration and the LLID table, all on the ungated clock.
// A discovery GATE seen while unregistered starts one attempt: a random delay inside the
// window, a discovery grant for that time and a REGISTER_REQ request. A successful REGISTER
// to the own address programs LLID entry 0 and requests the REGISTER_ACK. A deregistering
// REGISTER, DEREGISTER in CTRL or the GATE timeout clears the registration and entry 0.
module onu_mpcp_registration (
  input  logic        clk,
  input  logic        rst,
  input  logic        tq_tick,
  input  logic [15:0] cfg_mac_low,
  input  logic [15:0] cfg_reg_timeout,
  input  logic        cfg_discovery_enable,
  input  logic        cfg_deregister,
  input  logic        gate_commit,
  input  logic        gate_discovery,
  input  logic        gate_link_zero,
  input  logic [31:0] window_start,
  input  logic [15:0] window_length,
  input  logic [15:0] discovery_sync_time,
  input  logic        register_commit,
  input  logic        register_own,
  input  logic [15:0] register_llid,
  input  logic [7:0]  register_flags,
  input  logic [15:0] register_sync_time,
  input  logic        discovery_listed,
  input  logic        late_discovery,
  input  logic        mpcp_tx_sent,
  input  logic        llid_wr_en,
  input  logic [2:0]  llid_wr_index,
  input  logic [17:0] llid_wr_data,
  output logic        registered,
  output logic [15:0] assigned_llid,
  output logic [8*18-1:0] llid_table,
  output logic        list_clear,
  output logic        discovery_push,
  output logic [49:0] discovery_grant,
  output logic [1:0]  mpcp_tx_kind,
  output logic [15:0] mpcp_tx_llid,
  output logic [15:0] mpcp_tx_sync_time,
  output logic [7:0]  mpcp_tx_flags,
  output logic        ev_registered,
  output logic        ev_deregistered
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_REGISTER_REQ = 2'd1;
  localparam logic [1:0] KIND_REGISTER_ACK = 2'd2;

  // A REGISTER_REQ burst needs the OLT's sync time plus this many quanta. It covers the
  // longest case, a 1G frame of 76 codes at 8 ns a code.
  localparam logic [15:0] REQUEST_QUANTA = 16'd40;

  // Random source
  // x^16 + x^14 + x^13 + x^11 + 1, stepped every cycle
  logic [15:0] lfsr;

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= 16'hACE1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // Registration events
  logic register_success;
  logic register_leave;
  logic timeout;
  logic leave;

  assign register_success = register_commit & register_own & (register_flags == 8'd1) & !registered;
  assign register_leave = register_commit & register_own & ((register_flags == 8'd2) | (register_flags == 8'd3));
  assign leave = registered & (register_leave | cfg_deregister | timeout);
  assign list_clear = leave | cfg_deregister;

  always_ff @(posedge clk) begin
    if (rst) begin
      registered <= 1'b0;
      assigned_llid <= '0;
      ev_registered <= 1'b0;
      ev_deregistered <= 1'b0;
    end else begin
      ev_registered <= register_success;
      ev_deregistered <= leave;
      if (leave) begin
        registered <= 1'b0;
        assigned_llid <= '0;
      end else if (register_success) begin
        registered <= 1'b1;
        assigned_llid <= register_llid;
      end
    end
  end

  // GATE timeout
  logic [9:0]  timeout_fraction;
  logic [15:0] timeout_units;
  logic [15:0] timeout_units_next;
  logic        unit_step;
  logic        gate_refresh;
  logic [15:0] unused_timeout_sum;
  logic        timeout_reached;

  assign gate_refresh = gate_commit & !gate_discovery & gate_link_zero;
  assign unit_step = tq_tick & (timeout_fraction == 10'd1023) & (timeout_units != 16'hFFFF);

  onu_mpcp_increment #(
    .WIDTH(16)
  ) u_units_increment (
    .enable(unit_step),
    .value (timeout_units),
    .result(timeout_units_next)
  );

  always_ff @(posedge clk) begin
    if (rst || !registered || gate_refresh) begin
      timeout_fraction <= '0;
      timeout_units <= '0;
    end else begin
      if (tq_tick) begin
        timeout_fraction <= timeout_fraction + 10'd1;
      end
      timeout_units <= timeout_units_next;
    end
  end

  onu_mpcp_add #(
    .WIDTH(16)
  ) u_timeout_compare (
    .a        (timeout_units),
    .b        (~cfg_reg_timeout),
    .carry_in (1'b1),
    .sum      (unused_timeout_sum),
    .carry_out(timeout_reached)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      timeout <= 1'b0;
    end else begin
      timeout <= registered & !leave & (cfg_reg_timeout != 16'd0) & timeout_reached;
    end
  end

  // Discovery attempt
  // One step an edge: request length, spare room in the window, delay mask, random
  // delay, low and high halves of the start, then the push.
  logic [6:0]  steps;
  logic        attempt_start;
  logic        attempt_busy;
  logic [31:0] attempt_start_time;
  logic [15:0] attempt_window;
  logic [15:0] attempt_sync_time;
  logic [15:0] request_length_next;
  logic        request_overflow_next;
  logic [15:0] request_length;
  logic        request_overflow;
  logic [15:0] spare_next;
  logic        spare_fits;
  logic [15:0] spare;
  logic        spare_valid;
  logic [15:0] delay_mask;
  logic [15:0] delay;
  logic [15:0] start_low_next;
  logic        start_low_carry;
  logic [16:0] start_low;
  logic [15:0] start_high_next;
  logic [31:0] request_start;

  assign attempt_busy = |steps;
  assign attempt_start = gate_commit & gate_discovery & cfg_discovery_enable & !registered
                       & !discovery_listed & !attempt_busy;

  onu_mpcp_add #(
    .WIDTH(16)
  ) u_request_length (
    .a        (attempt_sync_time),
    .b        (REQUEST_QUANTA),
    .carry_in (1'b0),
    .sum      (request_length_next),
    .carry_out(request_overflow_next)
  );

  onu_mpcp_add #(
    .WIDTH(16)
  ) u_spare (
    .a        (attempt_window),
    .b        (~request_length),
    .carry_in (1'b1),
    .sum      (spare_next),
    .carry_out(spare_fits)
  );

  // The mask covers the highest power of two that fits in the spare room, so the delay
  // never pushes the request past the end of the window.
  (* keep *) logic [3:0][15:0] spread;

  assign spread[0] = spare | (spare >> 1);
  assign spread[1] = spread[0] | (spread[0] >> 2);
  assign spread[2] = spread[1] | (spread[1] >> 4);
  assign spread[3] = spread[2] | (spread[2] >> 8);

  onu_mpcp_add #(
    .WIDTH(16)
  ) u_start_low (
    .a        (attempt_start_time[15:0]),
    .b        (delay),
    .carry_in (1'b0),
    .sum      (start_low_next),
    .carry_out(start_low_carry)
  );

  onu_mpcp_increment #(
    .WIDTH(16)
  ) u_start_high (
    .enable(start_low[16]),
    .value (attempt_start_time[31:16]),
    .result(start_high_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      steps <= '0;
      attempt_start_time <= '0;
      attempt_window <= '0;
      attempt_sync_time <= '0;
      request_length <= '0;
      request_overflow <= 1'b0;
      spare <= '0;
      spare_valid <= 1'b0;
      delay_mask <= '0;
      delay <= '0;
      start_low <= '0;
      request_start <= '0;
    end else begin
      steps <= {steps[5:3], steps[2] & spare_valid, steps[1:0], attempt_start};
      if (attempt_start) begin
        attempt_start_time <= window_start;
        attempt_window <= window_length;
        attempt_sync_time <= discovery_sync_time;
      end
      if (steps[0]) begin
        request_length <= request_length_next;
        request_overflow <= request_overflow_next;
      end
      if (steps[1]) begin
        spare <= spare_next;
        spare_valid <= spare_fits & !request_overflow;
      end
      if (steps[2]) begin
        delay_mask <= spread[3] >> 1;
      end
      if (steps[3]) begin
        delay <= (lfsr ^ cfg_mac_low) & delay_mask;
      end
      if (steps[4]) begin
        start_low <= {start_low_carry, start_low_next};
      end
      if (steps[5]) begin
        request_start <= {start_high_next, start_low[15:0]};
      end
    end
  end

  assign discovery_push = steps[6] & !registered & !list_clear;
  assign discovery_grant = {1'b1, 1'b0, request_length, request_start};

  // Upstream MPCP requests
  logic sent_last;
  logic sent_rise;

  assign sent_rise = mpcp_tx_sent & !sent_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_last <= 1'b0;
      mpcp_tx_kind <= KIND_NONE;
      mpcp_tx_llid <= '0;
      mpcp_tx_sync_time <= '0;
      mpcp_tx_flags <= '0;
    end else begin
      sent_last <= mpcp_tx_sent;
      if (list_clear) begin
        mpcp_tx_kind <= KIND_NONE;
      end else if (register_success) begin
        mpcp_tx_kind <= KIND_REGISTER_ACK;
        mpcp_tx_llid <= register_llid;
        mpcp_tx_sync_time <= register_sync_time;
        mpcp_tx_flags <= 8'd1;
      end else if (discovery_push) begin
        mpcp_tx_kind <= KIND_REGISTER_REQ;
        mpcp_tx_llid <= '0;
        mpcp_tx_sync_time <= '0;
        mpcp_tx_flags <= 8'd1;
      end else if (sent_rise) begin
        mpcp_tx_kind <= KIND_NONE;
      end else if (late_discovery && mpcp_tx_kind == KIND_REGISTER_REQ) begin
        mpcp_tx_kind <= KIND_NONE;
      end
    end
  end

  // LLID table
  // REGISTER and deregistration own entry 0 in the cycle in which they act.
  logic [7:0][17:0] llid_entries;

  always_ff @(posedge clk) begin
    if (rst) begin
      llid_entries <= '0;
    end else begin
      if (llid_wr_en) begin
        llid_entries[llid_wr_index] <= llid_wr_data;
      end
      if (leave) begin
        llid_entries[0] <= '0;
      end else if (register_success) begin
        llid_entries[0] <= {1'b0, 1'b1, register_llid};
      end
    end
  end

  assign llid_table = llid_entries;

endmodule
