// Assumption and views for the proof of the head_next_q mutant of the queue manager

// The framer starts a read only on a queue whose head is valid, so neither an empty queue
// nor a head that a restore put back before its refresh. make prove-take-guard proves both
// on the framer, the queue manager and the grant list together, and the bench checks the
// first with tb/queue_take_check.sv in every case of make check-queue-takes.
module take_guard (
  input logic       rd_start,
  input logic [2:0] rd_queue,
  input logic [7:0] queue_empty,
  input logic       head_ok [8]
);

  always_comb assume (!(rd_start && (queue_empty[rd_queue] || !head_ok[rd_queue])));

endmodule

// Next frame of queue 1, which counts only while it is known. A restore can leave two
// frames or more queued with the next frame still to be read back.
module head_next_view (
  input logic       next_ok,
  input logic [8:0] head_next
);

  (* keep *) logic [8:0] head_next_seen;

  assign head_next_seen = next_ok ? head_next : '0;

endmodule

// Tracker pointers where the REPORT logic reads them. A pointer counts while its tracker is
// open, and a next frame only when the take did not empty the queue.
module pointer_view (
  input logic       all_q [8][3],
  input logic [8:0] pointer_q [8][3],
  input logic       all_old [3],
  input logic [8:0] pointer_old [3],
  input logic       look_open_q,
  input logic [8:0] look_page_q,
  input logic       take_empty_q,
  input logic [8:0] take_next_q,
  input logic       flag_q,
  input logic [8:0] next_q
);

  (* keep *) logic [8:0] pointer_seen [8][3];
  (* keep *) logic [8:0] pointer_old_seen [3];
  (* keep *) logic [8:0] look_page_seen;
  (* keep *) logic [8:0] take_next_seen;
  (* keep *) logic [8:0] next_seen;

  for (genvar s = 0; s < 3; s++) begin : g_set
    for (genvar q = 0; q < 8; q++) begin : g_queue
      assign pointer_seen[q][s] = all_q[q][s] ? '0 : pointer_q[q][s];
    end
    assign pointer_old_seen[s] = all_old[s] ? '0 : pointer_old[s];
  end

  assign look_page_seen = look_open_q ? look_page_q : '0;
  assign take_next_seen = take_empty_q ? '0 : take_next_q;
  assign next_seen = flag_q ? '0 : next_q;

endmodule

bind onu_us_bqm take_guard u_take_guard (
  .rd_start   (rd_start),
  .rd_queue   (rd_queue),
  .queue_empty(queue_empty),
  .head_ok    (head_ok_q)
);

bind onu_us_bqm head_next_view u_head_next_view (
  .next_ok  (head_next_ok_q[1]),
  .head_next(head_next_q[1])
);

bind onu_us_report pointer_view u_pointer_view (
  .all_q       (all_q),
  .pointer_q   (pointer_q),
  .all_old     (all_old),
  .pointer_old (pointer_old),
  .look_open_q (look_open_q),
  .look_page_q (look_page_q),
  .take_empty_q(take_empty_q),
  .take_next_q (take_next_q),
  .flag_q      (flag_q),
  .next_q      (next_q)
);
