// Framer, queue manager and grant list as the top connects them, for the proof that the
// framer never starts a read on an empty queue
module take_guard_model
  import onu_pkg::*;
#(
  parameter string CHECK = "guard",
  parameter string CHANGE = "none"
)
(
  input logic clk_core,
  input logic framer_clock,
  input logic queue_clock,
  input logic core_rst,
  input logic cross_force,
  input logic framer_wake,
  input logic queue_wake
);

  // Nets between the two units
  logic [QUEUES-1:0]    head_valid;
  logic [QUEUES-1:0]    head_pending;
  logic [QUEUES*11-1:0] head_length;
  logic                 burst;
  logic                 freeze;
  logic                 rd_start;
  logic [2:0]           rd_queue;
  logic                 rd_next;
  logic                 rd_abort;
  logic                 rd_commit;
  logic                 rd_valid;
  logic [63:0]          rd_data;
  logic [QUEUES*QUEUE_SETS*REPORT_WIDTH-1:0] report_values;
  logic                 report_settled;
  logic [31:0]          drop_count;
  logic                 tx_force;
  logic                 framer_busy;
  logic                 grant_start;
  logic                 grant_soon;
  logic [15:0]          grant_length;
  logic                 grant_force_report;
  logic                 grant_discovery;

  // Grant list
  // grant_start and grant_soon come from onu_mpcp_grants on clk_core, as onu_mpcp connects
  // them. Its other inputs are free.
  onu_mpcp_grants u_grants (
    .clk               (clk_core),
    .rst               (core_rst),
    .grant_start       (grant_start),
    .grant_length      (grant_length),
    .grant_force_report(grant_force_report),
    .grant_discovery   (grant_discovery),
    .grant_soon        (grant_soon)
  );

  // Gate enables and flush as in onu_clk_rst
  // cross_force stands for the crossing reset, framer_wake for mpcp_tx_pending and the
  // register wake, and queue_wake for every term of the queue manager's gate. The flush
  // lasts as long as its source and eight cycles more, which the restore after rd_abort
  // relies on. The gate passes an edge when its enable flop was set at the edge before.
  logic       framer_enable_q;
  logic       queue_enable_q;
  logic       tx_source;
  logic [3:0] tx_window_q;

  assign tx_source = core_rst || cross_force;
  assign tx_force = tx_source || (tx_window_q != 4'd0);

  always_ff @(posedge clk_core)
    if (tx_source)
      tx_window_q <= 4'd8;
    else if (tx_window_q != 4'd0)
      tx_window_q <= tx_window_q - 4'd1;

  always_ff @(posedge clk_core) begin
    framer_enable_q <= grant_soon || framer_busy || framer_wake || tx_force;
    queue_enable_q <= queue_wake || tx_force;
  end

  onu_us_bqm u_queue (
    .clk           (queue_clock),
    .clk_core      (clk_core),
    .rst           (core_rst),
    .burst         (burst),
    .freeze        (freeze),
    .head_valid    (head_valid),
    .head_pending  (head_pending),
    .head_length   (head_length),
    .rd_start      (rd_start),
    .rd_queue      (rd_queue),
    .rd_next       (rd_next),
    .rd_abort      (rd_abort),
    .rd_commit     (rd_commit),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .report_values (report_values),
    .report_settled(report_settled),
    .drop_count    (drop_count)
  );

  // Control change late: the framer sees head_valid one cycle late, so its wait after a
  // take is a cycle short. The extra stage steps with the framer's gate, and a reset clears
  // it even while the gate is closed, so that the control fails on the wait alone.
  logic [QUEUES-1:0] head_valid_late_q;
  logic [QUEUES-1:0] framer_head_valid;

  always_ff @(posedge clk_core)
    if (tx_force)
      head_valid_late_q <= '0;
    else if (framer_enable_q)
      head_valid_late_q <= head_valid;

  assign framer_head_valid = (CHANGE == "late") ? head_valid_late_q : head_valid;

  onu_us_framer u_framer (
    .clk           (framer_clock),
    .rst           (core_rst),
    .flush         (tx_force),
    .grant_start   (grant_start),
    .grant_length  (grant_length),
    .grant_force_report(grant_force_report),
    .grant_discovery(grant_discovery),
    .head_valid    (framer_head_valid),
    .head_pending  (head_pending),
    .head_length   (head_length),
    .burst         (burst),
    .freeze        (freeze),
    .rd_start      (rd_start),
    .rd_queue      (rd_queue),
    .rd_next       (rd_next),
    .rd_abort      (rd_abort),
    .rd_commit     (rd_commit),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .report_values (report_values),
    .report_settled(report_settled),
    .drop_count    (drop_count),
    .busy          (framer_busy)
  );

  // Start of the checks
  // The checks begin after the first edge on which the reset reaches both units. Flops
  // that no reset clears start anywhere.
  logic started_q = 1'b0;

  always_ff @(posedge clk_core)
    if (core_rst && framer_enable_q && queue_enable_q)
      started_q <= 1'b1;

  // Last cycle's grant start and reset, for the invariants
  logic grant_d1_q;
  logic reset_d1_q;

  always_ff @(posedge clk_core) begin
    grant_d1_q <= grant_start;
    reset_d1_q <= core_rst;
  end

  // Rest of the chip
  // No queue reaches 1023 frames. Every queued frame holds one of the 512 pages, and the
  // count wraps to 0 at 1024.
  for (genvar q = 0; q < QUEUES; q++) begin : g_count
    always_comb assume (!(started_q && (u_queue.count_q[q] == 10'd1023)));
  end

  // No data frame fits a grant of length zero. The fit compares are cut, and onu_us_fit
  // never needs less than 12 quanta for a frame, so the first take comes from a grant that
  // keeps grant_soon high through burst_left.
  always_comb assume (!(started_q && (u_framer.grant_length_q == 16'd0) && (u_framer.fits_first[7:0] != '0)));

  // Guard
  logic [QUEUES-1:0] queue_empty;

  for (genvar q = 0; q < QUEUES; q++) begin : g_empty
    assign queue_empty[q] = (u_queue.count_q[q] == 10'd0);
  end

  if (CHECK == "last") begin : g_last
    // Reach: a take of the last frame of a queue
    always_comb assert (!(started_q && rd_start && (u_queue.count_q[rd_queue] == 10'd1)));
  end else if (CHECK == "zero") begin : g_zero
    // Reach: a grant start of length zero
    always_comb assert (!(started_q && grant_start && (grant_length == 16'd0)));
  end else if (CHECK == "later") begin : g_later
    // Reach: a take of a last frame from SEL_TAKEN, decided during a burst
    always_comb assert (!(started_q && rd_start && (u_framer.select_q == 4'd4)
                          && (u_queue.count_q[rd_queue] == 10'd1)));
  end else begin : g_guard
    always_comb assert (!(started_q && rd_start && (queue_empty[rd_queue] || !u_queue.head_ok_q[rd_queue])));
  end

endmodule
