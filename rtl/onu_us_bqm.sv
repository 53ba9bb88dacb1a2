// Upstream queue manager: UNI ingress, the 32 KB buffer and the eight priority queues.
// Frames are stored in 64-octet pages spread over 16 banks (page p in bank p mod 16) and
// chained through one descriptor per page. The head of every queue is kept in flops, so
// the framer can read the first word of any queue a fixed three cycles after it asks.
// Burst reads own the banks, and ingress writes wait in a staging buffer for a free bank.
// A frame that a burst takes stays stored until the burst has left the line, so that a
// flush of the framer can put it back at the head of its queue.
module onu_us_bqm
  import onu_pkg::*;
(
  input  logic        clk,
  input  logic        clk_core,
  input  logic        rst,
  input  logic        clock_on,

  // UNI ingress
  input  logic [15:0] uni_us_data,
  input  logic        uni_us_valid,
  input  logic        uni_us_first,
  input  logic        uni_us_last,
  input  logic        uni_us_odd,
  input  logic [2:0]  uni_us_queue,
  output logic        uni_us_ready,

  // Configuration
  input  logic [1:0]  cfg_report_sets,
  input  logic [QUEUES*3*REPORT_WIDTH-1:0] cfg_report_thresholds,

  // Framer
  input  logic        burst,
  input  logic        freeze,
  output logic [QUEUES-1:0]    head_valid,
  output logic [QUEUES-1:0]    head_pending,
  output logic [QUEUES*11-1:0] head_length,
  input  logic        rd_start,
  input  logic [2:0]  rd_queue,
  input  logic        rd_next,
  input  logic        rd_abort,
  input  logic        rd_commit,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic [QUEUES*QUEUE_SETS*REPORT_WIDTH-1:0] report_values,
  output logic        report_settled,
  output logic [31:0] drop_count,
  output logic        busy
);

  localparam int BANKS = 16;
  localparam int IDLE_LIMIT = 64;

  // ---------------------------------------------------------------------------
  // Ready flop on the ungated clock
  // uni_us_ready rises only after the region clock has run for three cycles. Its next
  // value also goes out on busy, so the gate stays open for every word it lets in.
  logic       on_d1_q;
  logic       on_d2_q;
  logic       ready_q;
  logic       in_frame_q;
  logic [6:0] idle_q;
  logic       accept;
  logic       in_frame_next;
  logic       ready_next;
  logic       space_ok;

  assign accept = uni_us_valid && ready_q;
  assign in_frame_next = accept ? !uni_us_last : in_frame_q;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      on_d1_q <= 1'b0;
      on_d2_q <= 1'b0;
      ready_q <= 1'b0;
      in_frame_q <= 1'b0;
      idle_q <= 7'(IDLE_LIMIT);
    end else begin
      on_d1_q <= clock_on;
      on_d2_q <= on_d1_q;
      ready_q <= ready_next;
      in_frame_q <= in_frame_next;
      if (uni_us_valid)
        idle_q <= '0;
      else if (idle_q != 7'(IDLE_LIMIT))
        idle_q <= idle_q + 7'd1;
    end
  end

  assign ready_next = !rst && clock_on && on_d1_q && on_d2_q && space_ok
                      && (uni_us_valid || (idle_q != 7'(IDLE_LIMIT)));
  assign uni_us_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Ingress
  logic        page_valid;
  logic [8:0]  page_id;
  logic        page_take;
  logic        stage_valid;
  logic [3:0]  stage_bank;
  logic [7:0]  stage_addr;
  logic [63:0] stage_data;
  logic        stage_pop;
  logic [3:0]  stage_count;
  logic        ing_desc_req;
  logic [8:0]  ing_desc_page;
  logic [31:0] ing_desc_data;
  logic        commit_valid;
  logic [2:0]  commit_queue;
  logic [8:0]  commit_first;
  logic [8:0]  commit_second;
  logic [8:0]  commit_last;
  logic [10:0] commit_length;
  logic        commit_ready;
  logic        chain_valid;
  logic [8:0]  chain_first;
  logic [8:0]  chain_last;
  logic [5:0]  chain_pages;
  logic        chain_ready;
  logic        drop_event;
  logic        ingress_busy;
  logic [7:0]  desc_grant;

  onu_us_ingress u_ingress (
    .clk          (clk),
    .rst          (rst),
    .word_valid   (accept),
    .word_data    (uni_us_data),
    .word_first   (uni_us_first),
    .word_last    (uni_us_last),
    .word_odd     (uni_us_odd),
    .word_queue   (uni_us_queue),
    .page_valid   (page_valid),
    .page_id      (page_id),
    .page_take    (page_take),
    .stage_valid  (stage_valid),
    .stage_bank   (stage_bank),
    .stage_addr   (stage_addr),
    .stage_data   (stage_data),
    .stage_pop    (stage_pop),
    .stage_count  (stage_count),
    .desc_req     (ing_desc_req),
    .desc_page    (ing_desc_page),
    .desc_data    (ing_desc_data),
    .desc_grant   (desc_grant[1]),
    .commit_valid (commit_valid),
    .commit_queue (commit_queue),
    .commit_first (commit_first),
    .commit_second(commit_second),
    .commit_last  (commit_last),
    .commit_length(commit_length),
    .commit_ready (commit_ready),
    .chain_valid  (chain_valid),
    .chain_first  (chain_first),
    .chain_last   (chain_last),
    .chain_pages  (chain_pages),
    .chain_ready  (chain_ready),
    .drop_event   (drop_event),
    .busy         (ingress_busy)
  );

  // A new frame needs a page waiting in the free list's cache, and the staging buffer
  // keeps room for the words already on their way. Pages that a dropped frame returns
  // reach the cache only after a descriptor read, so they do not count before that.
  assign space_ok = (stage_count <= 4'd3) && (page_valid || in_frame_next);

  // ---------------------------------------------------------------------------
  // Descriptor arbiter
  // Requesters in priority order: 0 chain read of the burst reader, 1 ingress write,
  // 2 queue link write, 3 free list write, 4 head refresh read, 5 free list pop,
  // 6 walker read, 7 restore walk read. Every write outranks the reads that could depend
  // on it, so a read never overtakes an earlier write to the same descriptor.
  localparam int REQUESTERS = 8;

  logic [REQUESTERS-1:0] desc_req;
  logic [REQUESTERS-1:0] desc_write;
  logic [8:0]            desc_req_page [REQUESTERS];
  logic [31:0]           desc_req_data [REQUESTERS];
  // The write requesters (1 to 3) leave their response slots unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REQUESTERS-1:0] desc_rsp_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]           desc_rsp_data [REQUESTERS];

  logic [1:0]  ram_ce;
  logic [1:0]  ram_we;
  logic [7:0]  ram_addr [2];
  logic [31:0] ram_wdata [2];
  logic [31:0] ram_rdata [2];
  logic [2:0]  ram_winner [2];
  logic [1:0]  ram_read;

  always_comb begin
    desc_grant = '0;
    for (int ram = 0; ram < 2; ram++) begin
      ram_ce[ram] = 1'b0;
      ram_we[ram] = 1'b0;
      ram_addr[ram] = '0;
      ram_wdata[ram] = '0;
      ram_winner[ram] = '0;
      for (int index = REQUESTERS - 1; index >= 0; index--) begin
        if (desc_req[index] && (desc_req_page[index][0] == ram[0])) begin
          ram_ce[ram] = 1'b1;
          ram_we[ram] = desc_write[index];
          ram_addr[ram] = desc_req_page[index][8:1];
          ram_wdata[ram] = desc_req_data[index];
          ram_winner[ram] = 3'(index);
        end
      end
      if (ram_ce[ram])
        desc_grant[ram_winner[ram]] = 1'b1;
      ram_read[ram] = ram_ce[ram] && !ram_we[ram];
    end
  end

  for (genvar ram = 0; ram < 2; ram++) begin : g_desc
    sram_desc u_desc (
      .clk  (clk),
      .ce   (ram_ce[ram]),
      .we   (ram_we[ram]),
      .addr (ram_addr[ram]),
      .wdata(ram_wdata[ram]),
      .rdata(ram_rdata[ram])
    );
  end

  // Read responses reach their requester two cycles after the grant.
  logic [1:0]  read_d1_q;
  logic [2:0]  read_tag_d1_q [2];
  logic [1:0]  read_d2_q;
  logic [2:0]  read_tag_d2_q [2];
  logic [31:0] read_data_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_d1_q <= '0;
      read_d2_q <= '0;
      for (int ram = 0; ram < 2; ram++) begin
        read_tag_d1_q[ram] <= '0;
        read_tag_d2_q[ram] <= '0;
        read_data_q[ram] <= '0;
      end
    end else begin
      read_d1_q <= ram_read;
      read_d2_q <= read_d1_q;
      for (int ram = 0; ram < 2; ram++) begin
        read_tag_d1_q[ram] <= ram_winner[ram];
        read_tag_d2_q[ram] <= read_tag_d1_q[ram];
        if (read_d1_q[ram])
          read_data_q[ram] <= ram_rdata[ram];
      end
    end
  end

  always_comb begin
    for (int index = 0; index < REQUESTERS; index++) begin
      desc_rsp_valid[index] = 1'b0;
      desc_rsp_data[index] = read_data_q[0];
      for (int ram = 0; ram < 2; ram++) begin
        if (read_d2_q[ram] && (read_tag_d2_q[ram] == 3'(index))) begin
          desc_rsp_valid[index] = 1'b1;
          desc_rsp_data[index] = read_data_q[ram];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free pages
  // Chains come from dropped frames and from sent bursts, the dropped frames first.
  logic       free_chain_valid;
  logic [8:0] free_chain_first;
  logic [8:0] free_chain_last;
  logic [9:0] free_chain_pages;
  logic       free_chain_ready;
  logic       freelist_busy;
  logic       freelist_wr_req;
  logic [8:0] freelist_wr_page;
  logic [31:0] freelist_wr_data;
  logic       freelist_rd_req;
  logic [8:0] freelist_rd_page;

  onu_us_freelist u_freelist (
    .clk           (clk),
    .rst           (rst),
    .page_valid    (page_valid),
    .page_id       (page_id),
    .page_take     (page_take),
    .chain_valid   (free_chain_valid),
    .chain_first   (free_chain_first),
    .chain_last    (free_chain_last),
    .chain_pages   (free_chain_pages),
    .chain_ready   (free_chain_ready),
    .desc_wr_req   (freelist_wr_req),
    .desc_wr_page  (freelist_wr_page),
    .desc_wr_data  (freelist_wr_data),
    .desc_wr_grant (desc_grant[3]),
    .desc_rd_req   (freelist_rd_req),
    .desc_rd_page  (freelist_rd_page),
    .desc_rd_grant (desc_grant[5]),
    .desc_rsp_valid(desc_rsp_valid[5]),
    .desc_rsp_next (desc_rsp_data[5][8:0]),
    .busy          (freelist_busy)
  );

  // ---------------------------------------------------------------------------
  // Queues
  // Descriptor: [8:0] next page, [19:9] frame length and [28:20] next frame (first page
  // only), [31:29] queue. The last page of a frame follows from its length, and its next
  // page is the first page of the frame behind it, so the pages of a queue form one chain.
  // count_q and the head flops describe the frames that the framer may still take.
  logic [9:0]  count_q        [QUEUES];
  logic [9:0]  count_d1_q     [QUEUES];
  logic [8:0]  head_first_q   [QUEUES];
  logic [10:0] head_length_q  [QUEUES];
  logic [8:0]  head_second_q  [QUEUES];
  logic [8:0]  head_next_q    [QUEUES];
  logic        head_next_ok_q [QUEUES];
  logic        head_ok_q      [QUEUES];
  logic        refresh_q      [QUEUES];
  logic [8:0]  tail_first_q   [QUEUES];
  logic [10:0] tail_length_q  [QUEUES];
  logic [8:0]  tail_second_q  [QUEUES];
  logic [8:0]  tail_last_q    [QUEUES];
  logic [9:0]  candidates_q   [QUEUES];
  logic        burst_q;
  logic        abort_q;

  logic        link_req_q;
  logic [8:0]  link_page_q;
  logic [31:0] link_data_q;
  logic        link_more_q;
  logic [8:0]  link_last_q;
  logic        refresh_busy_q;
  logic        refresh_wait_q;
  logic        refresh_stale_q;
  logic [2:0]  refresh_queue_q;

  logic        take;
  logic        commit;
  logic        burst_rise;
  logic        restore;
  logic [2:0]  refresh_pick;
  logic        refresh_any;
  logic [28:0] refresh_data;
  logic [QUEUES-1:0] flight_kept;
  logic [QUEUES-1:0] restore_queues;
  logic [8:0]  flight_first_q [QUEUES];
  logic [9:0]  flight_frames_q [QUEUES];
  logic [QUEUES-1:0] walk_hold;
  logic [QUEUES-1:0] walk_pending_q;
  logic        walk_busy_q;
  logic        walk_wait_q;
  logic [2:0]  walk_queue_q;
  logic [8:0]  walk_page_q;
  logic [9:0]  walk_left_q;
  logic        walk_any;
  logic [2:0]  walk_pick;
  logic        walk_start;
  logic        walk_frame;
  logic        restore_ready;

  assign take = rd_start;
  assign commit = commit_valid && commit_ready;
  assign commit_ready = !link_req_q && !restore;
  assign burst_rise = burst && !burst_q;
  assign refresh_data = desc_rsp_data[4][28:0];

  always_comb begin
    refresh_any = 1'b0;
    refresh_pick = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (refresh_q[q]) begin
        refresh_any = 1'b1;
        refresh_pick = 3'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int q = 0; q < QUEUES; q++) begin
        count_q[q] <= '0;
        count_d1_q[q] <= '0;
        head_first_q[q] <= '0;
        head_length_q[q] <= '0;
        head_second_q[q] <= '0;
        head_next_q[q] <= '0;
        head_next_ok_q[q] <= 1'b0;
        head_ok_q[q] <= 1'b0;
        refresh_q[q] <= 1'b0;
        tail_first_q[q] <= '0;
        tail_length_q[q] <= '0;
        tail_second_q[q] <= '0;
        tail_last_q[q] <= '0;
        candidates_q[q] <= '0;
      end
      burst_q <= 1'b0;
      link_req_q <= 1'b0;
      link_page_q <= '0;
      link_data_q <= '0;
      link_more_q <= 1'b0;
      link_last_q <= '0;
      refresh_busy_q <= 1'b0;
      refresh_wait_q <= 1'b0;
      refresh_stale_q <= 1'b0;
      refresh_queue_q <= '0;
    end else begin
      burst_q <= burst;

      // The link of a tail with more than one page takes two writes, first page then last
      // page, with no gap between them. A release of the tail's chain rewrites the last
      // page, so its free list write must not come first.
      if (desc_grant[2]) begin
        if (link_more_q) begin
          link_page_q <= link_last_q;
          link_data_q <= {link_data_q[31:29], 20'd0, link_data_q[28:20]};
          link_more_q <= 1'b0;
        end else begin
          link_req_q <= 1'b0;
        end
      end

      for (int q = 0; q < QUEUES; q++) begin
        logic       taken;
        logic       committed;
        logic [9:0] count_left;
        logic       left_none;
        logic       left_one;
        logic       stored;
        logic       tail_single;
        taken = take && (rd_queue == 3'(q));
        committed = commit && (commit_queue == 3'(q));
        count_left = count_q[q] - {9'd0, taken};
        // Counts after a take come from compares on the flops, so rd_queue only selects.
        left_none = taken ? (count_q[q] == 10'd1) : (count_q[q] == 10'd0);
        left_one = taken ? (count_q[q] == 10'd2) : (count_q[q] == 10'd1);
        stored = !left_none || taken || flight_kept[q];
        tail_single = (tail_length_q[q] <= 11'd64);
        count_d1_q[q] <= count_q[q];

        // Take of the head: the next frame's descriptor is read back for its head fields
        if (taken) begin
          head_ok_q[q] <= 1'b0;
          head_next_ok_q[q] <= 1'b0;
          if (!left_none) begin
            head_first_q[q] <= head_next_q[q];
            refresh_q[q] <= 1'b1;
          end
        end

        // Commit at the tail, linked to the tail frame while that one is still stored
        if (committed) begin
          if (left_none) begin
            head_first_q[q] <= commit_first;
            head_length_q[q] <= commit_length;
            head_second_q[q] <= commit_second;
            head_ok_q[q] <= 1'b1;
            head_next_ok_q[q] <= 1'b0;
          end else if (left_one) begin
            head_next_q[q] <= commit_first;
            head_next_ok_q[q] <= 1'b1;
          end
          if (stored) begin
            link_req_q <= 1'b1;
            link_page_q <= tail_first_q[q];
            link_data_q <= {3'(q), commit_first, tail_length_q[q], tail_single ? commit_first : tail_second_q[q]};
            link_more_q <= !tail_single;
            link_last_q <= tail_last_q[q];
          end
          tail_first_q[q] <= commit_first;
          tail_length_q[q] <= commit_length;
          tail_second_q[q] <= commit_second;
          tail_last_q[q] <= commit_last;
        end
        count_q[q] <= count_left + {9'd0, committed};

        // Candidates of the current burst
        if (burst_rise)
          candidates_q[q] <= count_d1_q[q] - {9'd0, taken};
        else if (taken)
          candidates_q[q] <= candidates_q[q] - 10'd1;

        // Refreshed head
        if (refresh_wait_q && desc_rsp_valid[4] && !refresh_stale_q && (refresh_queue_q == 3'(q))) begin
          refresh_q[q] <= 1'b0;
          head_ok_q[q] <= 1'b1;
          head_length_q[q] <= refresh_data[19:9];
          head_second_q[q] <= refresh_data[8:0];
          if (!head_next_ok_q[q] && !(committed && left_one)) begin
            head_next_q[q] <= refresh_data[28:20];
            head_next_ok_q[q] <= (count_q[q] >= 10'd2);
          end
        end

        // Frames of the bursts in flight back in front of the queue. The framer is held
        // in its flush, so nothing is taken or committed in this cycle.
        if (restore && restore_queues[q]) begin
          count_q[q] <= count_q[q] + flight_frames_q[q];
          head_first_q[q] <= flight_first_q[q];
          head_ok_q[q] <= 1'b0;
          head_next_ok_q[q] <= 1'b0;
          refresh_q[q] <= 1'b1;
        end
      end

      // A head read that a restore overtook is read again.
      if (restore && refresh_busy_q && restore_queues[refresh_queue_q])
        refresh_stale_q <= 1'b1;
      if (!refresh_busy_q && refresh_any) begin
        refresh_busy_q <= 1'b1;
        refresh_queue_q <= refresh_pick;
      end
      if (desc_grant[4])
        refresh_wait_q <= 1'b1;
      if (refresh_wait_q && desc_rsp_valid[4]) begin
        refresh_busy_q <= 1'b0;
        refresh_wait_q <= 1'b0;
        refresh_stale_q <= 1'b0;
      end
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_head
    logic eligible;
    assign eligible = !burst || (candidates_q[q] != 10'd0);
    assign head_valid[q] = head_ok_q[q] && eligible && !abort_q && !walk_hold[q];
    assign head_pending[q] = (refresh_q[q] || (walk_hold[q] && head_ok_q[q])) && eligible;
    assign head_length[11 * q +: 11] = head_length_q[q];
  end

  // ---------------------------------------------------------------------------
  // Burst reader
  // A read asked for in cycle t is on rd_data in cycle t+3. The reader fetches the
  // descriptor of a page when it enters it, eight words ahead of its need.
  logic        reader_active_q;
  logic [2:0]  reader_queue_q;
  logic [8:0]  cur_page_q;
  logic [2:0]  word_index_q;
  logic [7:0]  words_left_q;
  logic [5:0]  pages_left_q;
  logic [8:0]  next_page_q;
  logic        next_ok_q;
  logic        fetch_req_q;
  logic        fetch_wait_q;

  logic        launch;
  logic [8:0]  launch_page;
  logic [2:0]  launch_word;
  logic [7:0]  words_after;
  logic        page_done;
  logic        launch_last;
  logic [7:0]  head_words_left [QUEUES];
  logic [5:0]  head_pages_left [QUEUES];
  logic [QUEUES-1:0] head_one_word;
  logic [QUEUES-1:0] head_two_pages;
  logic [BANKS-1:0] head_hot [QUEUES];
  logic        frame_read;
  logic [2:0]  read_queue;
  logic [8:0]  read_last;

  // Sizes of every queue head are worked out ahead of rd_queue, which only selects them.
  for (genvar q = 0; q < QUEUES; q++) begin : g_head_size
    assign head_words_left[q] = 8'(({1'b0, head_length_q[q]} + 12'd7) >> 3) - 8'd1;
    assign head_pages_left[q] = 6'(({1'b0, head_length_q[q]} + 12'd63) >> 6) - 6'd1;
    assign head_one_word[q] = (head_words_left[q] == 8'd0);
    assign head_two_pages[q] = (head_length_q[q] > 11'd64);
    assign head_hot[q] = BANKS'(1) << head_first_q[q][3:0];
  end
  assign launch = rd_start || (rd_next && reader_active_q && !abort_q);
  assign launch_page = rd_start ? head_first_q[rd_queue] : cur_page_q;
  assign launch_word = rd_start ? 3'd0 : word_index_q;
  assign words_after = rd_start ? head_words_left[rd_queue] : (words_left_q - 8'd1);
  assign launch_last = rd_start ? head_one_word[rd_queue] : (words_left_q == 8'd1);
  assign page_done = (launch_word == 3'd7) || launch_last;

  // The page of a frame's last word is its last page, the link to the next chain.
  assign frame_read = launch && launch_last;
  assign read_queue = rd_start ? rd_queue : reader_queue_q;
  assign read_last = launch_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_active_q <= 1'b0;
      reader_queue_q <= '0;
      cur_page_q <= '0;
      word_index_q <= '0;
      words_left_q <= '0;
      pages_left_q <= '0;
      next_page_q <= '0;
      next_ok_q <= 1'b0;
      fetch_req_q <= 1'b0;
      fetch_wait_q <= 1'b0;
    end else begin
      if (desc_grant[0]) begin
        fetch_req_q <= 1'b0;
        fetch_wait_q <= 1'b1;
      end
      if (fetch_wait_q && desc_rsp_valid[0]) begin
        fetch_wait_q <= 1'b0;
        next_page_q <= desc_rsp_data[0][8:0];
        next_ok_q <= 1'b1;
      end

      if (rd_start) begin
        reader_active_q <= 1'b1;
        reader_queue_q <= rd_queue;
        next_page_q <= head_second_q[rd_queue];
        next_ok_q <= head_two_pages[rd_queue];
        pages_left_q <= head_pages_left[rd_queue];
      end

      if (launch) begin
        words_left_q <= words_after;
        if (launch_last) begin
          reader_active_q <= 1'b0;
        end else if (page_done) begin
          cur_page_q <= next_page_q;
          word_index_q <= '0;
          next_ok_q <= 1'b0;
          pages_left_q <= pages_left_q - 6'd1;
          if (pages_left_q >= 6'd2)
            fetch_req_q <= 1'b1;
        end else begin
          cur_page_q <= launch_page;
          word_index_q <= launch_word + 3'd1;
        end
      end

      // Flush of the framer: the frame is left unread, and its pages stay where they are.
      if (rd_abort) begin
        reader_active_q <= 1'b0;
        fetch_req_q <= 1'b0;
      end
    end
  end

  // A page move needs the next page, and a take needs the next frame when one is queued.
  always_ff @(posedge clk) begin
    if (!rst && launch && page_done && !launch_last)
      assert (next_ok_q);
    if (!rst && take && (count_q[rd_queue] >= 10'd2))
      assert (head_next_ok_q[rd_queue] && head_ok_q[rd_queue]);
  end

  // ---------------------------------------------------------------------------
  // Frames in flight
  // A taken frame keeps its pages and its place in the queue's chain until the burst
  // with it has left the line (rd_commit), and a flush of the framer (rd_abort) puts it
  // back. The line may still send one burst while the framer starts the next, so we keep
  // two sets per queue: flight_* for the frames of every burst in flight, from the oldest
  // one, and newest_* for those of the newest burst. The older burst's pages and last page
  // are kept apart for its release.
  logic        commit_sent_q;
  logic        older_q;
  logic        newest_q;
  logic        take_d1_q;
  logic [2:0]  take_queue_q;
  logic [8:0]  take_page_q;
  logic [5:0]  take_pages_q;
  logic        abort_d2_q;
  logic        restore_done_q;
  logic [8:0]  newest_first_q  [QUEUES];
  logic [9:0]  newest_frames_q [QUEUES];
  logic [9:0]  newest_pages_q  [QUEUES];
  logic [8:0]  newest_last_q   [QUEUES];
  logic [9:0]  older_pages_q   [QUEUES];
  logic [8:0]  older_last_q    [QUEUES];
  logic [QUEUES-1:0] release_q;
  logic [8:0]  release_first_q [QUEUES];
  logic [8:0]  release_last_q  [QUEUES];
  logic [9:0]  release_pages_q [QUEUES];

  // Sums of a take, shared by the queues. When the older burst leaves in the cycle of a
  // take, the newest burst's counts are the base.
  logic        take_on_newest;
  logic [9:0]  flight_frames_base;
  logic [9:0]  flight_frames_sum;
  logic [9:0]  newest_frames_sum;
  logic [9:0]  newest_pages_sum;

  assign take_on_newest = commit_sent_q && older_q;
  assign flight_frames_base = take_on_newest ? newest_frames_q[take_queue_q] : flight_frames_q[take_queue_q];
  assign flight_frames_sum = flight_frames_base + 10'd1;
  assign newest_frames_sum = newest_frames_q[take_queue_q] + 10'd1;
  assign newest_pages_sum = newest_pages_q[take_queue_q] + {4'd0, take_pages_q};

  // The restore waits two cycles into the flush, for the last take and the last burst end.
  assign restore = abort_d2_q && !restore_done_q;

  // Release of sent chains, highest queue first
  logic       release_any;
  logic [2:0] release_pick;

  always_comb begin
    release_any = 1'b0;
    release_pick = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (release_q[q]) begin
        release_any = 1'b1;
        release_pick = 3'(q);
      end
    end
  end

  assign free_chain_valid = chain_valid || release_any;
  assign free_chain_first = chain_valid ? chain_first : release_first_q[release_pick];
  assign free_chain_last = chain_valid ? chain_last : release_last_q[release_pick];
  assign free_chain_pages = chain_valid ? {4'd0, chain_pages} : release_pages_q[release_pick];
  assign chain_ready = free_chain_ready && chain_valid;

  for (genvar q = 0; q < QUEUES; q++) begin : g_flight
    assign flight_kept[q] = (commit_sent_q ? (older_q && (newest_frames_q[q] != 10'd0)) : (flight_frames_q[q] != 10'd0))
                            || (take_d1_q && (take_queue_q == 3'(q)));
    assign restore_queues[q] = (flight_frames_q[q] != 10'd0) && !walk_hold[q];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_sent_q <= 1'b0;
      older_q <= 1'b0;
      newest_q <= 1'b0;
      take_d1_q <= 1'b0;
      take_queue_q <= '0;
      take_page_q <= '0;
      take_pages_q <= '0;
      abort_q <= 1'b0;
      abort_d2_q <= 1'b0;
      restore_done_q <= 1'b0;
      release_q <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        flight_first_q[q] <= '0;
        flight_frames_q[q] <= '0;
        newest_first_q[q] <= '0;
        newest_frames_q[q] <= '0;
        newest_pages_q[q] <= '0;
        newest_last_q[q] <= '0;
        older_pages_q[q] <= '0;
        older_last_q[q] <= '0;
        release_first_q[q] <= '0;
        release_last_q[q] <= '0;
        release_pages_q[q] <= '0;
      end
    end else begin
      logic older;
      logic newest;

      commit_sent_q <= rd_commit;
      take_d1_q <= take;
      if (take) begin
        take_queue_q <= rd_queue;
        take_page_q <= head_first_q[rd_queue];
        take_pages_q <= head_pages_left[rd_queue] + 6'd1;
      end
      abort_q <= rd_abort;
      abort_d2_q <= abort_q;
      restore_done_q <= abort_d2_q;

      // Bursts in flight: a burst end releases the oldest, a burst start opens the newest.
      older = older_q;
      newest = newest_q;
      if (commit_sent_q) begin
        if (older_q)
          older = 1'b0;
        else
          newest = 1'b0;
      end
      if (burst_rise) begin
        older = newest;
        newest = 1'b1;
      end
      if (restore) begin
        older = 1'b0;
        newest = 1'b0;
      end
      older_q <= older;
      newest_q <= newest;

      if (free_chain_ready && !chain_valid)
        release_q[release_pick] <= 1'b0;

      for (int q = 0; q < QUEUES; q++) begin
        logic took;
        took = take_d1_q && (take_queue_q == 3'(q));

        // Burst gone: its share of the queue waits for the free list as one chain. A queue
        // that waits for its restore walk has nothing in flight but the restored frames.
        if (commit_sent_q && !walk_pending_q[q]) begin
          release_first_q[q] <= flight_first_q[q];
          if (older_q) begin
            release_q[q] <= (older_pages_q[q] != 10'd0);
            release_last_q[q] <= older_last_q[q];
            release_pages_q[q] <= older_pages_q[q];
            flight_first_q[q] <= newest_first_q[q];
            flight_frames_q[q] <= newest_frames_q[q];
            older_pages_q[q] <= '0;
          end else begin
            release_q[q] <= (newest_pages_q[q] != 10'd0);
            release_last_q[q] <= newest_last_q[q];
            release_pages_q[q] <= newest_pages_q[q];
            flight_frames_q[q] <= '0;
            newest_frames_q[q] <= '0;
            newest_pages_q[q] <= '0;
          end
        end

        // Burst start
        if (burst_rise) begin
          older_last_q[q] <= newest_last_q[q];
          older_pages_q[q] <= (commit_sent_q && !older_q) ? 10'd0 : newest_pages_q[q];
          newest_frames_q[q] <= '0;
          newest_pages_q[q] <= '0;
        end

        if (took) begin
          if (flight_frames_base == 10'd0)
            flight_first_q[q] <= take_page_q;
          flight_frames_q[q] <= flight_frames_sum;
          if (newest_frames_q[q] == 10'd0)
            newest_first_q[q] <= take_page_q;
          newest_frames_q[q] <= newest_frames_sum;
          newest_pages_q[q] <= newest_pages_sum;
        end

        if (frame_read && (read_queue == 3'(q)))
          newest_last_q[q] <= read_last;

        if (restore) begin
          newest_frames_q[q] <= '0;
          newest_pages_q[q] <= '0;
          older_pages_q[q] <= '0;
        end
        if (walk_start && (walk_pick == 3'(q)))
          flight_frames_q[q] <= '0;
      end
    end
  end

  // Restore walk
  // The REPORT counts the restored frames again one at a time: we read the first page
  // descriptor of each frame for its length, from the head that the restore put back.
  // The queue's head stays hidden from the framer until its frames are counted.

  always_comb begin
    walk_any = 1'b0;
    walk_pick = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (walk_pending_q[q]) begin
        walk_any = 1'b1;
        walk_pick = 3'(q);
      end
    end
  end

  assign walk_start = !walk_busy_q && walk_any;
  assign walk_frame = walk_wait_q && desc_rsp_valid[7];

  for (genvar q = 0; q < QUEUES; q++) begin : g_walk_hold
    assign walk_hold[q] = walk_pending_q[q] || (walk_busy_q && (walk_queue_q == 3'(q)));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_pending_q <= '0;
      walk_busy_q <= 1'b0;
      walk_wait_q <= 1'b0;
      walk_queue_q <= '0;
      walk_page_q <= '0;
      walk_left_q <= '0;
    end else begin
      if (walk_start) begin
        walk_pending_q[walk_pick] <= 1'b0;
        walk_busy_q <= 1'b1;
        walk_queue_q <= walk_pick;
        walk_page_q <= flight_first_q[walk_pick];
        walk_left_q <= flight_frames_q[walk_pick];
      end
      if (restore)
        walk_pending_q <= (walk_pending_q & ~(QUEUES'(walk_start) << walk_pick)) | restore_queues;
      if (desc_grant[7])
        walk_wait_q <= 1'b1;
      if (walk_frame) begin
        walk_wait_q <= 1'b0;
        walk_page_q <= desc_rsp_data[7][28:20];
        walk_left_q <= walk_left_q - 10'd1;
        if (walk_left_q == 10'd1)
          walk_busy_q <= 1'b0;
      end
    end
  end

  // At most two bursts are in flight, one release runs at a time, and a take never falls
  // in the cycle in which its own burst has left.
  always_ff @(posedge clk) begin
    if (!rst && burst_rise)
      assert (!(older_q && !commit_sent_q) && !take_d1_q);
    if (!rst && commit_sent_q)
      assert ((release_q == '0) && (older_q || newest_q) && !(take_d1_q && !older_q));
  end

  // ---------------------------------------------------------------------------
  // Banks
  logic [BANKS-1:0] rreq_hot_q;
  logic [7:0]       rreq_addr_q;
  logic [BANKS-1:0] wreq_hot_q;
  logic [7:0]       wreq_addr_q;
  logic [63:0]      wreq_data_q;
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0]       bank_addr [BANKS];
  logic [63:0]      bank_rdata [BANKS];
  logic [3:0]       select_d1_q;
  logic [3:0]       select_d2_q;
  logic [2:0]       valid_pipe_q;
  logic [63:0]      rd_data_q;

  // A staged write waits in every cycle of a burst start, whatever the bank, so rd_queue
  // stays off the staging path. Starts are at least a frame apart.
  assign stage_pop = stage_valid && !rd_start
                     && !(rd_next && reader_active_q && !abort_q && (cur_page_q[3:0] == stage_bank));

  always_ff @(posedge clk) begin
    if (rst) begin
      rreq_hot_q <= '0;
      rreq_addr_q <= '0;
      wreq_hot_q <= '0;
      wreq_addr_q <= '0;
      wreq_data_q <= '0;
      select_d1_q <= '0;
      select_d2_q <= '0;
      valid_pipe_q <= '0;
      rd_data_q <= '0;
    end else begin
      if (rd_start)
        rreq_hot_q <= head_hot[rd_queue];
      else
        rreq_hot_q <= launch ? (BANKS'(1) << cur_page_q[3:0]) : '0;
      rreq_addr_q <= {launch_page[8:4], launch_word};
      wreq_hot_q <= stage_pop ? (BANKS'(1) << stage_bank) : '0;
      // Address and data follow the staging head in every cycle, and wreq_hot_q alone
      // marks the write, so stage_pop stays off the 64-bit enable.
      wreq_addr_q <= stage_addr;
      wreq_data_q <= stage_data;
      select_d1_q <= launch_page[3:0];
      select_d2_q <= select_d1_q;
      valid_pipe_q <= {valid_pipe_q[1:0], launch};

      // The read is registered after the 16-way select, not in the bank's channel. The
      // bank's output delay and the select across the array fit one cycle, the framer
      // codes and scrambles the word in the next, and a channel register as well would
      // cost the grant start a cycle.
      if (valid_pipe_q[1])
        rd_data_q <= bank_rdata[select_d2_q];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_ce[bank] = rreq_hot_q[bank] || wreq_hot_q[bank];
    assign bank_we[bank] = wreq_hot_q[bank];
    assign bank_addr[bank] = wreq_hot_q[bank] ? wreq_addr_q : rreq_addr_q;

    sram_bank u_bank (
      .clk  (clk),
      .ce   (bank_ce[bank]),
      .we   (bank_we[bank]),
      .addr (bank_addr[bank]),
      .wdata(wreq_data_q),
      .rdata(bank_rdata[bank])
    );
  end

  assign rd_valid = valid_pipe_q[2];
  assign rd_data = rd_data_q;

  // ---------------------------------------------------------------------------
  // REPORT trackers
  logic [QUEUES*9-1:0] head_first_bus;
  logic [QUEUES*9-1:0] tail_first_bus;
  logic [QUEUES-1:0]   queue_empty;
  logic [QUEUES-1:0]   queue_busy;
  logic                walk_req;
  logic [8:0]          walk_page;
  logic                report_idle;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue_bus
    assign head_first_bus[9 * q +: 9] = head_first_q[q];
    assign tail_first_bus[9 * q +: 9] = tail_first_q[q];
    assign queue_empty[q] = (count_q[q] == 10'd0);
    assign queue_busy[q] = !queue_empty[q] || refresh_q[q];
  end

  onu_us_report u_report (
    .clk           (clk),
    .rst           (rst),
    .thresholds    (cfg_report_thresholds),
    .sets_used     (cfg_report_sets),
    .freeze        (freeze),
    .head_first    (head_first_bus),
    .tail_first    (tail_first_bus),
    .queue_empty   (queue_empty),
    .commit_valid  (commit),
    .commit_queue  (commit_queue),
    .commit_page   (commit_first),
    .commit_length (commit_length),
    .take_valid    (take),
    .take_queue    (rd_queue),
    .take_page     (head_first_q[rd_queue]),
    .take_next     (head_next_q[rd_queue]),
    .take_empty    (count_q[rd_queue] == 10'd1),
    .take_length   (head_length_q[rd_queue]),
    .restore_valid (walk_frame),
    .restore_queue (walk_queue_q),
    .restore_length(desc_rsp_data[7][19:9]),
    .restore_ready (restore_ready),
    .desc_req      (walk_req),
    .desc_page     (walk_page),
    .desc_grant    (desc_grant[6]),
    .desc_rsp_valid(desc_rsp_valid[6]),
    .desc_rsp_data (desc_rsp_data[6][28:9]),
    .report_values (report_values),
    .settled       (report_idle)
  );

  assign report_settled = report_idle && !walk_any && !walk_busy_q;

  // Requesters of the descriptor arbiter
  assign desc_req = {walk_busy_q && !walk_wait_q && restore_ready, walk_req, freelist_rd_req,
                     refresh_busy_q && !refresh_wait_q, freelist_wr_req, link_req_q, ing_desc_req, fetch_req_q};
  assign desc_write = 8'b00001110;
  assign desc_req_page[0] = cur_page_q;
  assign desc_req_page[1] = ing_desc_page;
  assign desc_req_page[2] = link_page_q;
  assign desc_req_page[3] = freelist_wr_page;
  assign desc_req_page[4] = head_first_q[refresh_queue_q];
  assign desc_req_page[5] = freelist_rd_page;
  assign desc_req_page[6] = walk_page;
  assign desc_req_page[7] = walk_page_q;
  assign desc_req_data[0] = '0;
  assign desc_req_data[1] = ing_desc_data;
  assign desc_req_data[2] = link_data_q;
  assign desc_req_data[3] = freelist_wr_data;
  assign desc_req_data[4] = '0;
  assign desc_req_data[5] = '0;
  assign desc_req_data[6] = '0;
  assign desc_req_data[7] = '0;

  // ---------------------------------------------------------------------------
  // Drop counter and wake
  // Two 16-bit halves with the high increment registered ahead; drops are frames apart.
  logic [15:0] drop_low_q;
  logic [15:0] drop_high_q;
  logic [15:0] drop_high_next_q;
  logic [16:0] drop_low_sum;
  logic        drop_event_q;
  logic        busy_q;

  assign drop_low_sum = {1'b0, drop_low_q} + 17'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_low_q <= '0;
      drop_high_q <= '0;
      drop_high_next_q <= 16'd1;
      drop_event_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      drop_event_q <= drop_event;
      drop_high_next_q <= drop_high_q + 16'd1;
      if (drop_event_q) begin
        drop_low_q <= drop_low_sum[15:0];
        if (drop_low_sum[16])
          drop_high_q <= drop_high_next_q;
      end
      busy_q <= ingress_busy || (queue_busy != '0) || reader_active_q || older_q || newest_q || (release_q != '0)
                || walk_any || walk_busy_q
                || freelist_busy || link_req_q || fetch_wait_q || refresh_busy_q || !report_settled;
    end
  end

  assign drop_count = {drop_high_q, drop_low_q};

  // The high increment needs one cycle between two drops.
  always_ff @(posedge clk) begin
    if (!rst && drop_event_q)
      assert (!drop_event);
  end
  assign busy = busy_q || ready_next;

endmodule
