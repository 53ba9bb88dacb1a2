// Local time in time quanta, with timestamp correction and the drift check.
// Local time is defined from the crossing event of the block that holds a timestamp: at
// that clk_core edge it is the timestamp plus TIME_OFFSET plus CROSSING_QUANTA, and a new
// quantum starts there. The parser's timestamp event follows that edge by a fixed number
// of cycles (the downstream MAC adds the decoder's 16 quanta in FEC mode), so a shadow
// counter loaded from the timestamp counts on from there, and at the commit local time and
// its phase are taken from it. Every correction is measured against DRIFT_THRESHOLD for
// the grant comparator, but we raise the drift alarm only while registered, because the
// first timestamps of a discovery always move local time a long way.
module onu_mpcp_time
  import onu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ts_event,
  input  logic [31:0] timestamp,
  input  logic [15:0] cfg_time_offset,
  input  logic        commit,
  input  logic        drift_check,
  input  logic [15:0] cfg_drift_threshold,
  output logic [31:0] local_time,
  output logic        tq_tick,
  output logic        tick_pending,
  output logic        correction_fits,
  output logic        ev_drift
);

  localparam logic [4:0] LAST_PHASE = 5'(CORE_CYCLES_PER_TQ - 1);

  // Quanta at the crossing event, and clk_core edges from that event to the shadow load
  localparam int CROSSING_QUANTA = 3;
  localparam int LOAD_EDGES = 12;
  localparam logic [16:0] LOAD_QUANTA = 17'(CROSSING_QUANTA + LOAD_EDGES / CORE_CYCLES_PER_TQ);
  localparam logic [4:0] LOAD_PHASE = 5'(LOAD_EDGES % CORE_CYCLES_PER_TQ);

  // Offset plus the fixed quanta, 17 bits signed; the offset is static while frames arrive
  logic [16:0] adjust;

  always_ff @(posedge clk) begin
    if (rst)
      adjust <= '0;
    else
      adjust <= {cfg_time_offset[15], cfg_time_offset} + LOAD_QUANTA;
  end

  // Timestamp plus adjustment
  // The sum is formed in two 16-bit halves on consecutive edges.
  logic        sum_step;
  logic [16:0] sum_low;
  logic [15:0] sum_low_next;
  logic        sum_low_carry;
  logic [15:0] sum_high_timestamp;
  logic [15:0] sum_high_offset;
  logic [15:0] sum_high;

  onu_mpcp_add #(
    .WIDTH(16)
  ) u_sum_low (
    .a        (timestamp[15:0]),
    .b        (adjust[15:0]),
    .carry_in (1'b0),
    .sum      (sum_low_next),
    .carry_out(sum_low_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_step <= 1'b0;
      sum_low <= '0;
      sum_high_timestamp <= '0;
      sum_high_offset <= '0;
    end else begin
      sum_step <= ts_event;
      if (ts_event) begin
        sum_low <= {sum_low_carry, sum_low_next};
        sum_high_timestamp <= timestamp[31:16];
        sum_high_offset <= {16{adjust[16]}};
      end
    end
  end

  // The carry out of the upper half is the wrap of local time.
  logic unused_sum_carry;

  onu_mpcp_add #(
    .WIDTH(16)
  ) u_sum_high (
    .a        (sum_high_timestamp),
    .b        (sum_high_offset),
    .carry_in (sum_low[16]),
    .sum      (sum_high),
    .carry_out(unused_sum_carry)
  );

  // Shadow counter
  logic [31:0] shadow_time;
  logic [4:0]  shadow_phase;
  logic        shadow_wrap;
  logic [31:0] shadow_time_next;
  logic [4:0]  shadow_phase_next;

  assign shadow_wrap = shadow_phase == LAST_PHASE;
  assign shadow_phase_next = shadow_wrap ? 5'd0 : shadow_phase + 5'd1;

  onu_mpcp_increment #(
    .WIDTH(32)
  ) u_shadow_increment (
    .enable(shadow_wrap),
    .value (shadow_time),
    .result(shadow_time_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_time <= '0;
      shadow_phase <= 5'd0;
    end else if (sum_step) begin
      shadow_time <= {sum_high, sum_low[15:0]};
      shadow_phase <= LOAD_PHASE;
    end else begin
      shadow_time <= shadow_time_next;
      shadow_phase <= shadow_phase_next;
    end
  end

  // Local time
  logic [4:0]  phase;
  logic [31:0] time_next;
  logic [4:0]  phase_next;
  logic [31:0] time_running;

  assign tick_pending = phase == LAST_PHASE;

  onu_mpcp_increment #(
    .WIDTH(32)
  ) u_time_increment (
    .enable(tick_pending),
    .value (local_time),
    .result(time_running)
  );

  always_comb begin
    if (commit) begin
      time_next = shadow_time_next;
      phase_next = shadow_phase_next;
    end else begin
      time_next = time_running;
      phase_next = tick_pending ? 5'd0 : phase + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      local_time <= '0;
      phase <= 5'd0;
      tq_tick <= 1'b0;
    end else begin
      local_time <= time_next;
      phase <= phase_next;
      tq_tick <= phase_next == 5'd0;
    end
  end

  // Drift check
  // New minus old local time in two 16-bit halves. The low half is held against the
  // threshold while the high half is formed, so the size is known with the whole correction.
  logic [31:0] time_before;
  logic [31:0] time_after;
  logic [16:0] correction_low;
  logic [15:0] correction_low_next;
  logic        correction_low_carry;
  logic [15:0] correction_high_next;
  logic [15:0] correction_high;
  logic        step_low;
  logic        step_high;
  logic        step_compare;
  logic        alarm_enabled;
  logic        positive_fits;
  logic        negative_fits;
  logic        positive_fits_next;
  logic        negative_fits_next;

  onu_mpcp_add #(
    .WIDTH(16)
  ) u_correction_low (
    .a        (time_after[15:0]),
    .b        (~time_before[15:0]),
    .carry_in (1'b1),
    .sum      (correction_low_next),
    .carry_out(correction_low_carry)
  );

  logic unused_correction_carry;

  onu_mpcp_add #(
    .WIDTH(16)
  ) u_correction_high (
    .a        (time_after[31:16]),
    .b        (~time_before[31:16]),
    .carry_in (correction_low[16]),
    .sum      (correction_high_next),
    .carry_out(unused_correction_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      time_before <= '0;
      time_after <= '0;
      correction_low <= '0;
      correction_high <= '0;
      step_low <= 1'b0;
      step_high <= 1'b0;
      step_compare <= 1'b0;
      alarm_enabled <= 1'b0;
      positive_fits <= 1'b1;
      negative_fits <= 1'b1;
    end else begin
      step_low <= commit;
      step_high <= step_low;
      step_compare <= step_high;
      if (commit) begin
        time_before <= time_running;
        time_after <= shadow_time_next;
        alarm_enabled <= drift_check;
      end
      if (step_low) begin
        correction_low <= {correction_low_carry, correction_low_next};
      end
      if (step_high) begin
        correction_high <= correction_high_next;
        positive_fits <= positive_fits_next;
        negative_fits <= negative_fits_next;
      end
    end
  end

  // A positive correction c exceeds the threshold t when c[31:16] is not zero or when
  // t - c[15:0] borrows. A negative one exceeds it when c[31:16] is not all ones or when
  // c[15:0] + t does not carry out of 16 bits.
  logic [15:0] unused_positive;
  logic [15:0] unused_negative;
  logic        positive_over;
  logic        negative_over;

  onu_mpcp_add #(
    .WIDTH(16)
  ) u_positive_compare (
    .a        (cfg_drift_threshold),
    .b        (~correction_low[15:0]),
    .carry_in (1'b1),
    .sum      (unused_positive),
    .carry_out(positive_fits_next)
  );

  onu_mpcp_add #(
    .WIDTH(16)
  ) u_negative_compare (
    .a        (correction_low[15:0]),
    .b        (cfg_drift_threshold),
    .carry_in (1'b0),
    .sum      (unused_negative),
    .carry_out(negative_fits_next)
  );

  assign positive_over = (correction_high != 16'd0) | !positive_fits;
  assign negative_over = (correction_high != 16'hFFFF) | !negative_fits;
  assign correction_fits = !(correction_high[15] ? negative_over : positive_over);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_drift <= 1'b0;
    end else begin
      ev_drift <= step_compare & alarm_enabled & !correction_fits;
    end
  end

endmodule
