// Strengthening invariants of the take guard, proved together with it

module take_invariants
  import onu_pkg::*;
(
  input logic       started,
  input logic       framer_enable,
  input logic       grant_before,
  input logic       reset_before,
  input logic       framer_busy,
  input logic [9:0] count [QUEUES],
  input logic       head_ok [QUEUES],
  input logic       refresh [QUEUES],
  input logic       refresh_busy,
  input logic       refresh_wait,
  input logic [2:0] refresh_queue,
  input logic [3:0] select,
  input logic       active,
  input logic       take,
  input logic [3:0] emit,
  input logic       rd_start,
  input logic [2:0] rd_queue,
  input logic [2:0] scan,
  input logic       eval_oam,
  input logic [QUEUES-1:0] head_seen,
  input logic       grant,
  input logic [9:0] fresh
);

  // Codes of select_t and emit_t in onu_us_framer
  localparam logic [3:0] SEL_IDLE = 4'd0;
  localparam logic [3:0] SEL_START = 4'd1;
  localparam logic [3:0] SEL_SPLIT = 4'd2;
  localparam logic [3:0] SEL_DATA = 4'd3;
  localparam logic [3:0] SEL_TAKEN = 4'd4;
  localparam logic [3:0] SEL_EVAL = 4'd6;
  localparam logic [3:0] SEL_DONE = 4'd9;
  localparam logic [3:0] EM_FILL = 4'd8;

  // Framer's gate
  // It passes the edge after every cycle of rd_start, from grant_soon for a first take and
  // from the busy flop for the takes after it. Only an idle framer can miss an edge, so a
  // reset that reaches the queue manager alone finds no view of the heads in use.
  always_comb assert (!(started && rd_start && !framer_enable));
  always_comb assert (!(started && grant && !grant_before));
  always_comb assert (!(started && grant && reset_before));
  always_comb assert (!(started && grant_before && !framer_enable));
  always_comb assert (!(started && active && (select != SEL_START) && !framer_busy));
  always_comb assert (!(started && active && (select != SEL_START) && (select != SEL_SPLIT)
                        && !framer_enable));

  // Queue manager
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    always_comb assert (!(started && head_ok[q] && (count[q] == 10'd0)));
    always_comb assert (!(started && refresh[q] && (count[q] == 10'd0)));
    always_comb assert (!(started && refresh[q] && head_ok[q]));
  end
  always_comb assert (!(started && refresh_wait && !refresh_busy));
  always_comb assert (!(started && refresh_busy && !refresh[refresh_queue]));

  // Scheduler
  always_comb assert (!(started && (select > SEL_DONE)));
  always_comb assert (!(started && (active != (select != SEL_IDLE))));
  always_comb assert (!(started && take && (select != SEL_START)));
  always_comb assert (!(started && (emit == EM_FILL) && (select != SEL_DONE)));
  always_comb assert (!(started && rd_start && (select != SEL_START) && (select != SEL_TAKEN)));

  // Heads that the scheduler acts on
  // Each view is brought up to date on the edge that enters the state reading it, and no
  // take falls between.
  always_comb assert (!(started && rd_start && !head_ok[rd_queue]));
  always_comb assert (!(started && (select == SEL_EVAL) && !eval_oam && !head_ok[scan]));
  for (genvar q = 0; q < QUEUES; q++) begin : g_view
    always_comb assert (!(started && (select == SEL_DATA) && head_seen[q] && !head_ok[q]));
    always_comb assert (!(started && (select == SEL_IDLE) && grant && fresh[q] && !head_ok[q]));
  end

endmodule

bind take_guard_model take_invariants u_invariants (
  .started      (started_q),
  .framer_enable(framer_enable_q),
  .grant_before (grant_d1_q),
  .reset_before (reset_d1_q),
  .framer_busy  (u_framer.busy_q),
  .count        (u_queue.count_q),
  .head_ok      (u_queue.head_ok_q),
  .refresh      (u_queue.refresh_q),
  .refresh_busy (u_queue.refresh_busy_q),
  .refresh_wait (u_queue.refresh_wait_q),
  .refresh_queue(u_queue.refresh_queue_q),
  .select       (u_framer.select_q),
  .active       (u_framer.active_q),
  .take         (u_framer.take_q),
  .emit         (u_framer.emit_q),
  .rd_start     (u_framer.rd_start_q),
  .rd_queue     (u_framer.rd_queue_q),
  .scan         (u_framer.scan_q),
  .eval_oam     (u_framer.eval_oam_q),
  .head_seen    (u_framer.head_seen_q),
  .grant        (u_framer.grant_q),
  .fresh        (u_framer.u_fit.fresh_q)
);
