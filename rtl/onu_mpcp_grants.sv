// Grant list of four entries in arrival order, and the grant comparator.
// We register (local time - head start) mod 2^32 every cycle. On a quantum tick the match
// is predicted from it, so grant_start rises in the first cycle in which local time equals
// the start. After any other change of local time or of the head we wait for a fresh
// difference, then start a head up to DRIFT_THRESHOLD in the past and discard one further back.
module onu_mpcp_grants (
  input  logic          clk,
  input  logic          rst,
  input  logic [31:0]   local_time,
  input  logic          tick_pending,
  input  logic          overwrite,
  input  logic [15:0]   cfg_drift_threshold,
  input  logic          clear,
  input  logic          push_valid,
  input  logic [2:0]    push_count,
  input  logic [3:0][49:0] push_grants,
  output logic          grant_start,
  output logic [15:0]   grant_length,
  output logic          grant_force_report,
  output logic          grant_discovery,
  output logic          grant_soon,
  output logic          discovery_listed,
  output logic          ev_grant_dropped,
  output logic [2:0]    dropped_count,
  output logic          ev_grant_late,
  output logic          late_discovery
);

  // Entry: {discovery, force_report, length[15:0], start[31:0]}
  localparam int ENTRIES = 4;
  localparam int SOON_QUANTA_BITS = 6;

  logic [ENTRIES-1:0][49:0] entries;
  logic [2:0]               count;
  logic                     nonempty;
  logic [31:0]              head_start;

  assign nonempty = count != 3'd0;
  assign head_start = entries[0][31:0];

  // Difference to the head
  // The subtraction takes two edges, one 16-bit half each, so the difference is fresh only
  // when neither local time nor the head changed at the last two edges. The low half is
  // also compared with the threshold on the second edge.
  logic [16:0] difference_low;
  logic [15:0] difference_low_next;
  logic        difference_low_carry;
  logic [15:0] time_high;
  logic [15:0] start_high;
  logic [15:0] difference_high_next;
  logic        unused_difference_carry;
  logic [15:0] unused_window_sum;
  logic        low_fits_next;
  logic        low_fits;
  logic [31:0] difference;
  logic        changed;
  logic        changed_last;
  logic        changed_before;
  logic        fresh;
  logic        eval_pending;
  logic        eval_now;

  onu_mpcp_add #(
    .WIDTH(16)
  ) u_difference_low (
    .a        (local_time[15:0]),
    .b        (~head_start[15:0]),
    .carry_in (1'b1),
    .sum      (difference_low_next),
    .carry_out(difference_low_carry)
  );

  onu_mpcp_add #(
    .WIDTH(16)
  ) u_difference_high (
    .a        (time_high),
    .b        (~start_high),
    .carry_in (difference_low[16]),
    .sum      (difference_high_next),
    .carry_out(unused_difference_carry)
  );

  onu_mpcp_add #(
    .WIDTH(16)
  ) u_window_compare (
    .a        (cfg_drift_threshold),
    .b        (~difference_low[15:0]),
    .carry_in (1'b1),
    .sum      (unused_window_sum),
    .carry_out(low_fits_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_low <= '0;
      time_high <= '0;
      start_high <= '0;
      difference <= '0;
      low_fits <= 1'b0;
      changed_last <= 1'b1;
      changed_before <= 1'b1;
      eval_pending <= 1'b0;
    end else begin
      difference_low <= {difference_low_carry, difference_low_next};
      time_high <= local_time[31:16];
      start_high <= head_start[31:16];
      difference <= {difference_high_next, difference_low[15:0]};
      low_fits <= low_fits_next;
      changed_last <= changed;
      changed_before <= changed_last;
      eval_pending <= (eval_pending & !eval_now) | changed;
    end
  end

  assign fresh = !changed_last & !changed_before;

  // Comparator
  logic in_window;
  logic passed;
  logic tick_match;
  logic eval_match;
  logic eval_late;
  logic match;
  logic pop;

  assign in_window = (difference[31:16] == 16'd0) & low_fits;
  assign passed = !difference[31] | (difference == 32'h8000_0000);
  assign tick_match = tick_pending & !overwrite & !clear & fresh & nonempty & (difference == 32'hFFFF_FFFF);
  assign eval_now = eval_pending & fresh & !overwrite & !clear;
  assign eval_match = eval_now & nonempty & in_window;
  assign eval_late = eval_now & nonempty & passed & !in_window;
  assign match = tick_match | eval_match;
  assign pop = match | eval_late;

  // Push and pop
  logic [2:0] remaining;
  logic [2:0] free;
  logic [2:0] accepted;
  logic [2:0] pushed;

  assign remaining = count - {2'b00, pop};
  assign free = 3'(ENTRIES) - count;
  assign pushed = push_valid ? push_count : 3'd0;
  assign accepted = (pushed > free) ? free : pushed;

  assign changed = tick_pending | overwrite | pop | clear | (push_valid & (accepted != 3'd0) & !nonempty);

  always_ff @(posedge clk) begin
    if (rst) begin
      entries <= '0;
      count <= 3'd0;
    end else if (clear) begin
      count <= 3'd0;
    end else begin
      for (int slot = 0; slot < ENTRIES; slot++) begin
        if (pop && slot < ENTRIES - 1) begin
          entries[slot] <= entries[slot + 1];
        end
        for (int grant = 0; grant < ENTRIES; grant++) begin
          if (grant < int'(accepted) && slot == int'(remaining) + grant) begin
            entries[slot] <= push_grants[grant];
          end
        end
      end
      count <= remaining + accepted;
    end
  end

  // Grant start
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_start <= 1'b0;
      grant_length <= '0;
      grant_force_report <= 1'b0;
      grant_discovery <= 1'b0;
    end else begin
      grant_start <= match;
      if (match) begin
        grant_length <= entries[0][47:32];
        grant_force_report <= entries[0][48];
        grant_discovery <= entries[0][49];
      end
    end
  end

  // Wake for the upstream regions
  // A burst counts as active for its granted length after the start.
  logic [15:0] burst_left;
  logic        head_near;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_left <= '0;
    end else if (match) begin
      burst_left <= entries[0][47:32];
    end else if (tick_pending && burst_left != 16'd0) begin
      burst_left <= burst_left - 16'd1;
    end
  end

  assign head_near = nonempty & ((&difference[31:SOON_QUANTA_BITS]) | !difference[31]);

  // While the difference is not fresh the last fresh answer stands, so a new head does not
  // wake the regions for two cycles from the previous head's difference.
  logic head_near_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_near_kept <= 1'b0;
      grant_soon <= 1'b0;
    end else begin
      if (fresh) begin
        head_near_kept <= head_near;
      end
      grant_soon <= (fresh ? head_near : head_near_kept) | (burst_left != 16'd0) | match;
    end
  end

  // Discovery entries
  logic [ENTRIES-1:0] discovery_flags;

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_discovery
    assign discovery_flags[slot] = entries[slot][49] & (count > 3'(slot));
  end

  assign discovery_listed = |discovery_flags;

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_grant_dropped <= 1'b0;
      dropped_count <= 3'd0;
      ev_grant_late <= 1'b0;
      late_discovery <= 1'b0;
    end else begin
      ev_grant_dropped <= !clear & (pushed != accepted);
      dropped_count <= clear ? 3'd0 : pushed - accepted;
      ev_grant_late <= eval_late;
      late_discovery <= eval_late & entries[0][49];
    end
  end

endmodule
