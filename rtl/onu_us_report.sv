// REPORT values of the eight queues, kept up to date at every frame boundary.
// For each queue and threshold set a tracker holds the cost sum in octets of the frames
// from the head that fit under the threshold and a pointer to the first frame left out;
// a fourth sum covers the whole queue. Commits and takes update the trackers of their
// queue, and a walker reads the descriptor at a pointer to move it on once a take has
// made room. While a burst that ends with a REPORT is being sent, frames committed after
// the grant start are held back, so the REPORT counts only the grant start's candidates.
// Frames that a flush of the framer puts back at the head are restored one at a time:
// each one's cost goes back into the whole-queue sum, and the threshold trackers start
// again from the head.
module onu_us_report
  import onu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [QUEUES*3*REPORT_WIDTH-1:0] thresholds,
  input  logic [1:0]  sets_used,
  input  logic        freeze,

  // Queue state
  input  logic [QUEUES*9-1:0] head_first,
  input  logic [QUEUES*9-1:0] tail_first,
  input  logic [QUEUES-1:0]   queue_empty,

  // Frame events
  input  logic        commit_valid,
  input  logic [2:0]  commit_queue,
  input  logic [8:0]  commit_page,
  input  logic [10:0] commit_length,
  input  logic        take_valid,
  input  logic [2:0]  take_queue,
  input  logic [8:0]  take_page,
  input  logic [8:0]  take_next,
  input  logic        take_empty,
  input  logic [10:0] take_length,
  input  logic        restore_valid,
  input  logic [2:0]  restore_queue,
  input  logic [10:0] restore_length,
  output logic        restore_ready,

  // Descriptor reads
  output logic        desc_req,
  output logic [8:0]  desc_page,
  input  logic        desc_grant,
  input  logic        desc_rsp_valid,
  input  logic [28:9] desc_rsp_data,

  output logic [QUEUES*QUEUE_SETS*REPORT_WIDTH-1:0] report_values,
  output logic        settled
);

  localparam int SETS = 3;

  // The set count comes from the register file across the die and is taken a cycle late.
  logic [1:0] sets_q;

  always_ff @(posedge clk) begin
    if (rst)
      sets_q <= '0;
    else
      sets_q <= sets_used;
  end

  // Unpacked views of the buses, so that a selection by queue is a plain multiplexer
  logic [15:0] threshold_table [QUEUES][SETS];
  logic [8:0]  head_table      [QUEUES];
  logic [8:0]  tail_table      [QUEUES];

  for (genvar q = 0; q < QUEUES; q++) begin : g_table_queue
    assign head_table[q] = head_first[9 * q +: 9];
    assign tail_table[q] = tail_first[9 * q +: 9];
    for (genvar s = 0; s < SETS; s++) begin : g_table_set
      assign threshold_table[q][s] = thresholds[REPORT_WIDTH * (3 * q + s) +: REPORT_WIDTH];
    end
  end

  typedef enum logic [2:0] {
    EVENT_TAKE,
    EVENT_COMMIT,
    EVENT_WALK,
    EVENT_RESTART,
    EVENT_UNFREEZE,
    EVENT_RESTORE
  } event_t;

  // Frame cost in octets: DA to the end of the payload, FCS, preamble and gap
  function automatic logic [11:0] frame_cost(input logic [10:0] length);
    return {1'b0, length} + 12'd24;
  endfunction

  // Tracker state
  logic [15:0] sum_q        [QUEUES][QUEUE_SETS];
  logic        all_q        [QUEUES][SETS];
  logic [8:0]  pointer_q    [QUEUES][SETS];
  logic        recheck_q    [QUEUES][SETS];
  logic [15:0] held_q       [QUEUES];
  logic [8:0]  new_page_q   [QUEUES];
  logic        new_valid_q   [QUEUES];
  logic [QUEUES-1:0] unfreeze_q;
  logic        freeze_q;

  // Event holding registers
  logic        take_hold_q;
  logic [2:0]  take_queue_q;
  logic [8:0]  take_page_q;
  logic [8:0]  take_next_q;
  logic        take_empty_q;
  logic [11:0] take_cost_q;
  logic        commit_hold_q;
  logic [2:0]  commit_queue_q;
  logic [8:0]  commit_page_q;
  logic [11:0] commit_cost_q;
  logic        walk_hold_q;
  logic [2:0]  walk_queue_q;
  logic [1:0]  walk_set_q;
  logic [8:0]  walk_page_q;
  logic [8:0]  walk_next_q;
  logic        walk_was_tail_q;
  logic [11:0] walk_cost_q;
  logic        restart_hold_q;
  logic [2:0]  restart_queue_q;
  logic [1:0]  restart_set_q;
  logic        restore_hold_q;
  logic [2:0]  restore_queue_q;
  logic [11:0] restore_cost_q;

  // Processor: phase A picks an event, phase B reads its queue's trackers into registers,
  // phase S registers the sums, phase T the threshold tests, and phase C selects and
  // writes the new state back. Events arrive far apart, so one in five cycles is plenty.
  logic [2:0]  phase_q;
  logic        phase_b_q;
  logic        phase_s_q;
  logic        phase_t_q;
  logic        phase_c_q;
  event_t      event_q;
  logic [2:0]  queue_q;
  logic [1:0]  set_q;
  logic [8:0]  page_q;
  logic [8:0]  next_q;
  logic        flag_q;
  logic [11:0] cost_q;
  logic [2:0]  unfreeze_queue;
  logic        pick_take;
  logic        pick_commit;
  logic        pick_walk;
  logic        pick_restart;
  logic        pick_unfreeze;
  logic        pick_restore;
  logic        pick;

  always_comb begin
    unfreeze_queue = '0;
    for (int q = QUEUES - 1; q >= 0; q--)
      if (unfreeze_q[q])
        unfreeze_queue = 3'(q);
  end

  // A restore follows every take before it, so it comes right after the takes.
  assign pick_take = (phase_q == 3'd0) && take_hold_q;
  assign pick_restore = (phase_q == 3'd0) && !take_hold_q && restore_hold_q;
  assign pick_commit = (phase_q == 3'd0) && !take_hold_q && !restore_hold_q && commit_hold_q;
  assign pick_walk = (phase_q == 3'd0) && !take_hold_q && !restore_hold_q && !commit_hold_q && walk_hold_q;
  assign pick_restart = (phase_q == 3'd0) && !take_hold_q && !restore_hold_q && !commit_hold_q && !walk_hold_q
                        && restart_hold_q;
  assign pick_unfreeze = (phase_q == 3'd0) && !take_hold_q && !restore_hold_q && !commit_hold_q && !walk_hold_q
                         && !restart_hold_q && (unfreeze_q != '0);
  assign pick = pick_take || pick_restore || pick_commit || pick_walk || pick_restart || pick_unfreeze;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= '0;
      event_q <= EVENT_TAKE;
      queue_q <= '0;
      set_q <= '0;
      page_q <= '0;
      next_q <= '0;
      flag_q <= 1'b0;
      cost_q <= '0;
    end else begin
      if (pick)
        phase_q <= 3'd1;
      else if (phase_q == 3'd4)
        phase_q <= 3'd0;
      else if (phase_q != 3'd0)
        phase_q <= phase_q + 3'd1;
      if (pick_take) begin
        event_q <= EVENT_TAKE;
        queue_q <= take_queue_q;
        page_q <= take_page_q;
        next_q <= take_next_q;
        flag_q <= take_empty_q;
        cost_q <= take_cost_q;
      end else if (pick_restore) begin
        event_q <= EVENT_RESTORE;
        queue_q <= restore_queue_q;
        cost_q <= restore_cost_q;
      end else if (pick_commit) begin
        event_q <= EVENT_COMMIT;
        queue_q <= commit_queue_q;
        page_q <= commit_page_q;
        cost_q <= commit_cost_q;
      end else if (pick_walk) begin
        event_q <= EVENT_WALK;
        queue_q <= walk_queue_q;
        set_q <= walk_set_q;
        page_q <= walk_page_q;
        next_q <= walk_next_q;
        flag_q <= walk_was_tail_q;
        cost_q <= walk_cost_q;
      end else if (pick_restart) begin
        event_q <= EVENT_RESTART;
        queue_q <= restart_queue_q;
        set_q <= restart_set_q;
      end else if (pick_unfreeze) begin
        event_q <= EVENT_UNFREEZE;
        queue_q <= unfreeze_queue;
      end
    end
  end

  assign phase_b_q = (phase_q == 3'd1);
  assign phase_s_q = (phase_q == 3'd2);
  assign phase_t_q = (phase_q == 3'd3);
  assign phase_c_q = (phase_q == 3'd4);

  // Phase B: the selected queue's trackers and context
  logic [15:0] threshold [SETS];
  logic        frozen;
  logic [8:0]  tail_page;
  logic [8:0]  head_page;
  logic        empty;
  logic [15:0] sum_old     [QUEUE_SETS];
  logic        all_old     [SETS];
  logic [8:0]  pointer_old [SETS];
  logic        recheck_old [SETS];
  logic [15:0] held_old;
  logic [8:0]  new_page_old;
  logic        new_valid_old;

  always_ff @(posedge clk) begin
    if (rst) begin
      frozen <= 1'b0;
      tail_page <= '0;
      head_page <= '0;
      empty <= 1'b0;
      held_old <= '0;
      new_page_old <= '0;
      new_valid_old <= 1'b0;
      for (int s = 0; s < QUEUE_SETS; s++)
        sum_old[s] <= '0;
      for (int s = 0; s < SETS; s++) begin
        threshold[s] <= '0;
        all_old[s] <= 1'b0;
        pointer_old[s] <= '0;
        recheck_old[s] <= 1'b0;
      end
    end else if (phase_b_q) begin
      frozen <= freeze_q || unfreeze_q[queue_q];
      tail_page <= tail_table[queue_q];
      head_page <= head_table[queue_q];
      empty <= queue_empty[queue_q];
      held_old <= held_q[queue_q];
      new_page_old <= new_page_q[queue_q];
      new_valid_old <= new_valid_q[queue_q];
      for (int s = 0; s < QUEUE_SETS; s++)
        sum_old[s] <= sum_q[queue_q][s];
      for (int s = 0; s < SETS; s++) begin
        threshold[s] <= threshold_table[queue_q][s];
        all_old[s] <= all_q[queue_q][s];
        pointer_old[s] <= pointer_q[queue_q][s];
        recheck_old[s] <= recheck_q[queue_q][s];
      end
    end
  end

  // Phase C: new state of the selected queue's trackers
  logic [15:0] cost_octets;
  logic [15:0] sum_new     [QUEUE_SETS];
  logic        all_new     [SETS];
  logic [8:0]  pointer_new [SETS];
  logic        recheck_new [SETS];
  logic [15:0] held_new;
  logic [8:0]  new_page_new;
  logic        new_valid_new;
  logic [15:0] sum_plus    [QUEUE_SETS];
  logic [15:0] sum_minus   [QUEUE_SETS];
  logic [16:0] sum_wide    [SETS];
  logic        fits        [SETS];
  logic        at_pointer  [SETS];
  logic [15:0] held_plus;
  logic [15:0] sum_unheld;
  logic        at_tail;
  logic        at_new;

  assign cost_octets = {4'd0, cost_q};

  // Phases S and T: every sum, threshold test and pointer compare, so that phase C only
  // selects
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < QUEUE_SETS; s++) begin
        sum_plus[s] <= '0;
        sum_minus[s] <= '0;
      end
      for (int s = 0; s < SETS; s++) begin
        sum_wide[s] <= '0;
        at_pointer[s] <= 1'b0;
      end
      held_plus <= '0;
      sum_unheld <= '0;
      at_tail <= 1'b0;
      at_new <= 1'b0;
    end else if (phase_s_q) begin
      for (int s = 0; s < QUEUE_SETS; s++) begin
        sum_plus[s] <= sum_old[s] + cost_octets;
        sum_minus[s] <= sum_old[s] - cost_octets;
      end
      for (int s = 0; s < SETS; s++) begin
        sum_wide[s] <= {1'b0, sum_old[s]} + {5'd0, cost_q};
        at_pointer[s] <= !all_old[s] && (pointer_old[s] == page_q);
      end
      held_plus <= held_old + cost_octets;
      sum_unheld <= sum_old[3] + held_old;
      at_tail <= (page_q == tail_page);
      at_new <= new_valid_old && (page_q == new_page_old);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SETS; s++)
        fits[s] <= 1'b0;
    end else if (phase_t_q) begin
      for (int s = 0; s < SETS; s++)
        fits[s] <= (sum_wide[s] <= {1'b0, threshold[s]});
    end
  end

  always_comb begin
    for (int s = 0; s < QUEUE_SETS; s++)
      sum_new[s] = sum_old[s];
    held_new = held_old;
    new_page_new = new_page_old;
    new_valid_new = new_valid_old;
    for (int s = 0; s < SETS; s++) begin
      all_new[s] = all_old[s];
      pointer_new[s] = pointer_old[s];
      recheck_new[s] = recheck_old[s];
    end

    case (event_q)
      EVENT_TAKE: begin
        sum_new[3] = sum_minus[3];
        for (int s = 0; s < SETS; s++) begin
          if (at_pointer[s]) begin
            pointer_new[s] = next_q;
            all_new[s] = flag_q;
            recheck_new[s] = !flag_q;
          end else begin
            sum_new[s] = sum_minus[s];
            recheck_new[s] = !all_old[s];
          end
        end
      end
      EVENT_COMMIT: begin
        if (frozen) begin
          held_new = held_plus;
          if (!new_valid_old) begin
            new_page_new = page_q;
            new_valid_new = 1'b1;
          end
        end else begin
          sum_new[3] = sum_plus[3];
        end
        for (int s = 0; s < SETS; s++) begin
          if (all_old[s]) begin
            if (!frozen && fits[s]) begin
              sum_new[s] = sum_plus[s];
            end else begin
              all_new[s] = 1'b0;
              pointer_new[s] = page_q;
              recheck_new[s] = frozen;
            end
          end
        end
      end
      EVENT_WALK: begin
        if (at_pointer[set_q]) begin
          if (frozen && at_new) begin
            recheck_new[set_q] = 1'b0;
          end else if (!fits[set_q]) begin
            recheck_new[set_q] = 1'b0;
          end else if (at_tail) begin
            sum_new[set_q] = sum_plus[set_q];
            all_new[set_q] = 1'b1;
            recheck_new[set_q] = 1'b0;
          end else if (!flag_q) begin
            sum_new[set_q] = sum_plus[set_q];
            pointer_new[set_q] = next_q;
          end
        end
      end
      EVENT_RESTART: begin
        sum_new[set_q] = '0;
        pointer_new[set_q] = head_page;
        all_new[set_q] = empty;
        recheck_new[set_q] = !empty;
      end
      EVENT_RESTORE: begin
        sum_new[3] = sum_plus[3];
        for (int s = 0; s < SETS; s++) begin
          sum_new[s] = '0;
          pointer_new[s] = head_page;
          all_new[s] = empty;
          recheck_new[s] = !empty;
        end
      end
      default: begin
        sum_new[3] = sum_unheld;
        held_new = '0;
        new_valid_new = 1'b0;
        for (int s = 0; s < SETS; s++)
          recheck_new[s] = !all_old[s];
      end
    endcase
  end

  // Walker
  // It visits one tracker a cycle and reads the descriptor at a pointer that may move on.
  // A sum above a lowered threshold restarts its tracker from the head. Every 1024 cycles
  // all trackers are looked at again, to follow a threshold that was raised.
  // A visit takes two cycles: the tracker's fields are registered, then tested. A visit
  // that the walker cannot act on is made again, so no tracker is skipped.
  logic [4:0]  scan_q;
  logic [2:0]  scan_queue;
  logic [1:0]  scan_set;
  logic        scan_advance;
  logic        look_valid_q;
  logic [4:0]  look_index_q;
  logic [2:0]  look_queue_q;
  logic [1:0]  look_set_q;
  logic [15:0] look_sum_q;
  logic [15:0] look_threshold_q;
  logic        look_open_q;
  logic [8:0]  look_page_q;
  logic [8:0]  look_tail_q;
  logic        look_over;
  logic        issue_walk;
  logic        issue_restart;
  logic        walk_busy_q;
  logic        walk_wait_q;
  logic [2:0]  walk_req_queue_q;
  logic [1:0]  walk_req_set_q;
  logic [8:0]  walk_req_page_q;
  logic        walk_req_tail_q;
  logic [9:0]  sweep_q;
  logic        sweep;

  assign scan_queue = scan_q[4:2];
  assign scan_set = (scan_q[1:0] == 2'd3) ? 2'd2 : scan_q[1:0];
  assign scan_advance = !walk_busy_q && !restart_hold_q && !walk_hold_q;
  assign look_over = look_sum_q > look_threshold_q;
  assign issue_walk = scan_advance && look_valid_q && !look_over && look_open_q && (look_set_q < sets_q);
  assign issue_restart = scan_advance && look_valid_q && look_over;
  assign sweep = (sweep_q == 10'd1023);

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_q <= '0;
      look_valid_q <= 1'b0;
      look_index_q <= '0;
      look_queue_q <= '0;
      look_set_q <= '0;
      look_sum_q <= '0;
      look_threshold_q <= '0;
      look_open_q <= 1'b0;
      look_page_q <= '0;
      look_tail_q <= '0;
      sweep_q <= '0;
      walk_busy_q <= 1'b0;
      walk_wait_q <= 1'b0;
      walk_req_queue_q <= '0;
      walk_req_set_q <= '0;
      walk_req_page_q <= '0;
      walk_req_tail_q <= 1'b0;
    end else begin
      sweep_q <= sweep_q + 10'd1;
      if (scan_advance && !issue_walk && !issue_restart) begin
        scan_q <= (scan_q == 5'd31) ? 5'd0 : scan_q + 5'd1;
        look_valid_q <= (scan_q[1:0] != 2'd3);
        look_index_q <= scan_q;
        look_queue_q <= scan_queue;
        look_set_q <= scan_set;
        look_sum_q <= sum_q[scan_queue][scan_set];
        look_threshold_q <= threshold_table[scan_queue][scan_set];
        look_open_q <= !all_q[scan_queue][scan_set] && recheck_q[scan_queue][scan_set];
        look_page_q <= pointer_q[scan_queue][scan_set];
        look_tail_q <= tail_table[scan_queue];
      end else begin
        look_valid_q <= 1'b0;
        if (!scan_advance && look_valid_q)
          scan_q <= look_index_q;
      end

      if (issue_walk) begin
        walk_busy_q <= 1'b1;
        walk_req_queue_q <= look_queue_q;
        walk_req_set_q <= look_set_q;
        walk_req_page_q <= look_page_q;
        walk_req_tail_q <= (look_page_q == look_tail_q);
      end
      if (desc_grant)
        walk_wait_q <= 1'b1;
      if (desc_rsp_valid && walk_wait_q) begin
        walk_busy_q <= 1'b0;
        walk_wait_q <= 1'b0;
      end
    end
  end

  assign desc_req = walk_busy_q && !walk_wait_q;
  assign desc_page = walk_req_page_q;

  // Event capture
  logic freeze_fall;

  assign freeze_fall = freeze_q && !freeze;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_hold_q <= 1'b0;
      take_queue_q <= '0;
      take_page_q <= '0;
      take_next_q <= '0;
      take_empty_q <= 1'b0;
      take_cost_q <= '0;
      commit_hold_q <= 1'b0;
      commit_queue_q <= '0;
      commit_page_q <= '0;
      commit_cost_q <= '0;
      walk_hold_q <= 1'b0;
      walk_queue_q <= '0;
      walk_set_q <= '0;
      walk_page_q <= '0;
      walk_next_q <= '0;
      walk_was_tail_q <= 1'b0;
      walk_cost_q <= '0;
      restart_hold_q <= 1'b0;
      restart_queue_q <= '0;
      restart_set_q <= '0;
      freeze_q <= 1'b0;
      unfreeze_q <= '0;
      restore_hold_q <= 1'b0;
      restore_queue_q <= '0;
      restore_cost_q <= '0;
    end else begin
      freeze_q <= freeze;

      if (take_valid) begin
        take_hold_q <= 1'b1;
        take_queue_q <= take_queue;
        take_page_q <= take_page;
        take_next_q <= take_next;
        take_empty_q <= take_empty;
        take_cost_q <= frame_cost(take_length);
      end else if (pick_take) begin
        take_hold_q <= 1'b0;
      end

      if (commit_valid) begin
        commit_hold_q <= 1'b1;
        commit_queue_q <= commit_queue;
        commit_page_q <= commit_page;
        commit_cost_q <= frame_cost(commit_length);
      end else if (pick_commit) begin
        commit_hold_q <= 1'b0;
      end

      if (desc_rsp_valid && walk_wait_q) begin
        walk_hold_q <= 1'b1;
        walk_queue_q <= walk_req_queue_q;
        walk_set_q <= walk_req_set_q;
        walk_page_q <= walk_req_page_q;
        walk_next_q <= desc_rsp_data[28:20];
        walk_was_tail_q <= walk_req_tail_q;
        walk_cost_q <= frame_cost(desc_rsp_data[19:9]);
      end else if (pick_walk) begin
        walk_hold_q <= 1'b0;
      end

      if (issue_restart) begin
        restart_hold_q <= 1'b1;
        restart_queue_q <= look_queue_q;
        restart_set_q <= look_set_q;
      end else if (pick_restart) begin
        restart_hold_q <= 1'b0;
      end

      if (freeze_fall)
        unfreeze_q <= '1;
      else if (pick_unfreeze)
        unfreeze_q[unfreeze_queue] <= 1'b0;

      if (restore_valid) begin
        restore_hold_q <= 1'b1;
        restore_queue_q <= restore_queue;
        restore_cost_q <= frame_cost(restore_length);
      end else if (pick_restore) begin
        restore_hold_q <= 1'b0;
      end
    end
  end

  // Tracker write-back
  logic sweep_held_q;

  always_ff @(posedge clk) begin
    if (rst || phase_c_q)
      sweep_held_q <= 1'b0;
    else if (sweep && (phase_q != 3'd0))
      sweep_held_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int q = 0; q < QUEUES; q++) begin
        for (int s = 0; s < QUEUE_SETS; s++)
          sum_q[q][s] <= '0;
        for (int s = 0; s < SETS; s++) begin
          all_q[q][s] <= 1'b1;
          pointer_q[q][s] <= '0;
          recheck_q[q][s] <= 1'b0;
        end
        held_q[q] <= '0;
        new_page_q[q] <= '0;
        new_valid_q[q] <= 1'b0;
      end
    end else begin
      if (phase_c_q) begin
        for (int s = 0; s < QUEUE_SETS; s++)
          sum_q[queue_q][s] <= sum_new[s];
        for (int s = 0; s < SETS; s++) begin
          all_q[queue_q][s] <= all_new[s];
          pointer_q[queue_q][s] <= pointer_new[s];
          recheck_q[queue_q][s] <= recheck_new[s];
        end
        held_q[queue_q] <= held_new;
        new_page_q[queue_q] <= new_page_new;
        new_valid_q[queue_q] <= new_valid_new;
      end
      // The queue in phases B to C is swept at its write-back, in its new state, so that
      // phase C neither undoes the sweep nor leaves a whole-queue tracker marked for a walk.
      for (int q = 0; q < QUEUES; q++)
        for (int s = 0; s < SETS; s++)
          if (phase_c_q && 3'(q) == queue_q) begin
            if ((sweep || sweep_held_q) && !all_new[s])
              recheck_q[q][s] <= 1'b1;
          end else if (sweep && !all_q[q][s]) begin
            recheck_q[q][s] <= 1'b1;
          end
    end
  end

  // Values and settling
  logic recheck_any;

  always_comb begin
    recheck_any = 1'b0;
    for (int q = 0; q < QUEUES; q++)
      for (int s = 0; s < SETS; s++)
        recheck_any = recheck_any || (recheck_q[q][s] && (2'(s) < sets_q));
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_value_queue
    for (genvar s = 0; s < QUEUE_SETS; s++) begin : g_value_set
      assign report_values[REPORT_WIDTH * (QUEUE_SETS * q + s) +: REPORT_WIDTH] = sum_q[q][s];
    end
  end

  // A held take, commit or restore is picked before the next one of its kind arrives.
  always_ff @(posedge clk) begin
    if (!rst && take_valid)
      assert (!take_hold_q || pick_take);
    if (!rst && restore_valid)
      assert (!restore_hold_q);
    if (!rst && commit_valid)
      assert (!commit_hold_q || pick_commit);
  end

  assign restore_ready = !restore_hold_q;

  assign settled = !take_hold_q && !commit_hold_q && !walk_hold_q && !restart_hold_q && !walk_busy_q
                   && !restore_hold_q && (phase_q == 3'd0) && (unfreeze_q == '0) && !recheck_any && !take_valid && !commit_valid;

endmodule
