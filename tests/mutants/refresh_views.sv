// Assumption for the proof of the refresh_stale_q mutant of the queue manager

module take_guard (
  input logic       rd_start,
  input logic [2:0] rd_queue,
  input logic [7:0] queue_empty
);

  always_comb assume (!(rd_start && queue_empty[rd_queue]));

endmodule

bind onu_us_bqm take_guard u_take_guard (
  .rd_start   (rd_start),
  .rd_queue   (rd_queue),
  .queue_empty(queue_empty)
);
