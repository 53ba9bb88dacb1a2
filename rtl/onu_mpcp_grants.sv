// Grant list of four entries in arrival order, and the grant comparator.
// We register (local time - head start) mod 2^32 every cycle. On a quantum tick the match
// is predicted from it, so grant_start rises in the first cycle in which local time equals
// the start. A head whose start a timestamp correction within DRIFT_THRESHOLD carried local
// time across starts three cycles after the commit. After any other change of local time or
// of the head we wait for a fresh difference and discard a head whose start has passed.
module onu_mpcp_grants (
  input  logic          clk,
  input  logic          rst,
  input  logic [31:0]   local_time,
  input  logic          tick_pending,
  input  logic          overwrite,
  input  logic          correction_fits,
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
  logic [31:0]              compare_start;

  assign nonempty = count != 3'd0;
  assign head_start = entries[0][31:0];

  // A grant pushed into an empty list is compared from the cycle of its push, so that the
  // commit of its GATE shows its start against local time before the correction.
  assign compare_start = nonempty ? head_start : push_grants[0][31:0];

  // Difference to the head
  // The subtraction takes two edges, one 16-bit half each, so the difference is fresh only
  // when neither local time nor the head changed at the last two edges.
  logic [16:0] difference_low;
  logic [15:0] difference_low_next;
  logic        difference_low_carry;
  logic [15:0] time_high;
  logic [15:0] start_high;
  logic [15:0] difference_high_next;
  logic        unused_difference_carry;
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
    .b        (~compare_start[15:0]),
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

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_low <= '0;
      time_high <= '0;
      start_high <= '0;
      difference <= '0;
      changed_last <= 1'b1;
      changed_before <= 1'b1;
      eval_pending <= 1'b0;
    end else begin
      difference_low <= {difference_low_carry, difference_low_next};
      time_high <= local_time[31:16];
      start_high <= compare_start[31:16];
      difference <= {difference_high_next, difference_low[15:0]};
      changed_last <= changed;
      changed_before <= changed_last;
      eval_pending <= (eval_pending & !eval_now) | changed;
    end
  end

  assign fresh = !changed_last & !changed_before;

  // Correction
  // A commit in cycle n sets local time at the next edge. The difference holds local time of
  // cycle n, before the correction, in cycle n + 2 and the corrected time in cycle n + 3,
  // whatever the ticks in between, and the head stays put until then because no comparison
  // is fresh. So in cycle n + 3 we start a head that the correction carried local time
  // across, or that a tick in the two cycles before reached, and discard one that had passed
  // before the correction.
  logic       passed;
  logic [2:0] overwrite_age;
  logic [1:0] tick_age;
  logic       start_ahead;
  logic       correction_now;
  logic       carried;
  logic       counted;

  assign passed = !difference[31] | (difference == 32'h8000_0000);

  always_ff @(posedge clk) begin
    if (rst) begin
      overwrite_age <= '0;
      tick_age <= '0;
      start_ahead <= 1'b0;
    end else begin
      overwrite_age <= {overwrite_age[1:0], overwrite};
      tick_age <= {tick_age[0], tick_pending};
      if (overwrite_age[1]) begin
        start_ahead <= !passed;
      end
    end
  end

  assign correction_now = overwrite_age[2] & !overwrite & !clear;
  assign carried = passed & start_ahead & correction_fits;
  assign counted = (tick_age != 2'd0) & (difference == 32'hFFFF_FFFF);

  // Comparator
  logic tick_match;
  logic eval_match;
  logic eval_late;
  logic match;
  logic pop;

  assign tick_match = tick_pending & !overwrite & !clear & fresh & nonempty & (difference == 32'hFFFF_FFFF);
  assign eval_now = eval_pending & fresh & !overwrite & !clear;
  assign eval_match = correction_now & nonempty & (carried | counted);
  assign eval_late = (eval_now | correction_now) & nonempty & passed & !(correction_now & carried);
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
  // wake the regions for two cycles from the previous head's difference. A correction may
  // start the head three cycles after its commit, so the regions wake in the two cycles
  // before: the gate's enable flop adds a cycle, and grant_start must find the framer clocked.
  logic head_near_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_near_kept <= 1'b0;
      grant_soon <= 1'b0;
    end else begin
      if (fresh) begin
        head_near_kept <= head_near;
      end
      grant_soon <= (fresh ? head_near : head_near_kept) | (burst_left != 16'd0) | match
                    | ((overwrite_age[1:0] != 2'd0) & nonempty);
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
