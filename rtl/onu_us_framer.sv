// Upstream burst framer: chooses the frames of a grant and writes the burst into the
// transmit crossing. The first frame is chosen in the cycle after grant_start from sizes
// kept ready by onu_us_fit, and the entry with its DA is written exactly five cycles after
// grant_start for every queue and frame kind. The other frames are chosen one at a time
// while the burst is written: a pending REGISTER_ACK, data frames by strict priority, the
// OAM frame and the REPORT of a force-report grant. 10G frames become scrambled 64b/66b
// blocks with RS parity after every 27 data blocks, and 1G frames four 8b/10b codes an entry.
module onu_us_framer
  import onu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  // Configuration
  input  logic        cfg_us_1g,
  input  logic [15:0] cfg_sync_blocks,
  // Upstream frames carry the address of LLID entry 0, so bits 2:0 are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] cfg_mac_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  cfg_report_sets,
  input  logic [15:0] assigned_llid,

  // Grants
  input  logic [31:0] local_time,
  input  logic        grant_start,
  input  logic [15:0] grant_length,
  input  logic        grant_force_report,
  input  logic        grant_discovery,

  // MPCP frames
  input  logic [1:0]  mpcp_tx_kind,
  input  logic [15:0] mpcp_tx_llid,
  input  logic [15:0] mpcp_tx_sync_time,
  input  logic [7:0]  mpcp_tx_flags,
  output logic        mpcp_tx_sent,

  // Queue manager
  input  logic [QUEUES-1:0]    head_valid,
  input  logic [QUEUES-1:0]    head_pending,
  input  logic [QUEUES*11-1:0] head_length,
  output logic        burst,
  output logic        freeze,
  output logic        rd_start,
  output logic [2:0]  rd_queue,
  output logic        rd_next,
  output logic        rd_abort,
  output logic        rd_commit,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic [QUEUES*QUEUE_SETS*REPORT_WIDTH-1:0] report_values,
  input  logic        report_settled,
  input  logic [31:0] drop_count,

  // Transmit mailbox
  input  logic        oam_tx_wr_en,
  input  logic [4:0]  oam_tx_wr_addr,
  input  logic [31:0] oam_tx_wr_data,
  input  logic        oam_tx_send,
  input  logic [7:0]  oam_tx_length,
  output logic        oam_tx_busy,

  // Transmit crossing
  output logic [4:0]           fifo_wptr_gray,
  input  logic [4:0]           fifo_rptr_gray,
  input  logic [3:0]           fifo_raddr,
  output logic [TXF_WIDTH-1:0] fifo_rdata,

  output logic        busy,
  output logic [4*32-1:0] us_counters,
  output logic        ev_oam_tx_done
);

  // Frame kinds of the job list
  localparam logic [2:0] JOB_DATA = 3'd0;
  localparam logic [2:0] JOB_REQUEST = 3'd1;
  localparam logic [2:0] JOB_ACK = 3'd2;
  localparam logic [2:0] JOB_OAM = 3'd3;
  localparam logic [2:0] JOB_REPORT = 3'd4;

  localparam logic [15:0] DISCOVERY_LLID = 16'h7FFE;
  localparam logic [10:0] MPCP_LENGTH = 11'd60;

  // First entries of a burst, counted from the decision: the start block (10G) or the
  // first preamble entry (1G) waits for this age, so that the entry with the DA is written
  // in the cycle in which the first bank word arrives, five cycles after grant_start.
  localparam logic [2:0] FIRST_ENTRY_AGE_10G = 3'd3;
  localparam logic [2:0] FIRST_ENTRY_AGE_1G = 3'd2;

  // 1G codes as {control, octet}
  localparam logic [8:0] CODE_S = 9'h1FB;
  localparam logic [8:0] CODE_T = 9'h1FD;
  localparam logic [8:0] CODE_R = 9'h1F7;
  localparam logic [8:0] CODE_K28_5 = 9'h1BC;
  localparam logic [8:0] CODE_D16_2 = 9'h050;
  localparam logic [8:0] CODE_D5_6 = 9'h0C5;

  // ---------------------------------------------------------------------------
  // Helpers
  function automatic logic [7:0] crc8(input logic [15:0] llid);
    logic [39:0] octets;
    logic [7:0]  state;
    octets = {llid[7:0], llid[15:8], 8'h55, 8'h55, 8'hD5};
    state = '0;
    for (int octet = 0; octet < 5; octet++) begin
      state = state ^ octets[8 * octet +: 8];
      for (int shift = 0; shift < 8; shift++)
        state = state[0] ? ((state >> 1) ^ 8'hE0) : (state >> 1);
    end
    return state;
  endfunction

  // Running disparity of an 8b/10b data code flips when its 6b or its 4b sub-block is
  // unbalanced, but not both.
  function automatic logic disparity_flip(input logic [7:0] octet);
    logic six;
    logic four;
    case (octet[4:0])
      5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23, 5'd24, 5'd27, 5'd29, 5'd30, 5'd31: six = 1'b1;
      default: six = 1'b0;
    endcase
    four = (octet[7:5] == 3'd0) || (octet[7:5] == 3'd4) || (octet[7:5] == 3'd7);
    return six ^ four;
  endfunction

  function automatic logic word_flip(input logic [63:0] word, input logic [3:0] count);
    logic flip;
    flip = 1'b0;
    for (int octet = 0; octet < 8; octet++)
      if (4'(octet) < count)
        flip = flip ^ disparity_flip(word[8 * octet +: 8]);
    return flip;
  endfunction

  // The last 58 scrambled bits are the next state.
  function automatic logic [63:0] scramble(input logic [63:0] payload, input logic [57:0] state);
    logic [121:0] history;
    history = {64'd0, state};
    for (int bit_index = 0; bit_index < 64; bit_index++)
      history[58 + bit_index] = payload[bit_index] ^ history[19 + bit_index] ^ history[bit_index];
    return history[121:58];
  endfunction

  function automatic logic [10:0] blocks_of(input logic [10:0] length);
    return ((length + 11'd4) >> 3) + 11'd3;
  endfunction

  function automatic logic [10:0] codes_of(input logic [10:0] length);
    return ((length + 11'd3) & 11'h7FC) + 11'd24;
  endfunction

  // Division of a small block count by 27: {quotient, remainder}
  function automatic logic [8:0] by_27(input logic [9:0] count);
    logic [3:0] quotient;
    logic [4:0] rest;
    quotient = '0;
    for (int k = 1; k <= 11; k++)
      if (count >= 10'(27 * k))
        quotient = 4'(k);
    rest = 5'(count - 10'(27) * {6'd0, quotient});
    return {quotient, rest};
  endfunction

  // ---------------------------------------------------------------------------
  // Registered inputs
  logic [15:0] llid_q;
  logic [7:0]  llid_crc_q;
  logic [7:0]  discovery_crc_q;
  logic        gigabit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      llid_q <= '0;
      llid_crc_q <= '0;
      discovery_crc_q <= '0;
      gigabit_q <= 1'b0;
    end else begin
      llid_q <= assigned_llid;
      llid_crc_q <= crc8(llid_q);
      discovery_crc_q <= crc8(DISCOVERY_LLID);
      gigabit_q <= cfg_us_1g;
    end
  end

  // Flush: the crossing's pointers settle for four cycles before the next grant.
  logic [2:0] quiet_q;
  logic       quiet;

  always_ff @(posedge clk) begin
    if (rst || flush)
      quiet_q <= 3'd4;
    else if (quiet_q != 3'd0)
      quiet_q <= quiet_q - 3'd1;
  end

  assign quiet = flush || (quiet_q != 3'd0);

  // ---------------------------------------------------------------------------
  // OAM send request
  logic       oam_pending_q;
  logic       oam_chosen_q;
  logic [7:0] oam_length_q;
  logic       oam_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      oam_pending_q <= 1'b0;
      oam_length_q <= '0;
    end else begin
      if (oam_tx_send && !oam_pending_q) begin
        oam_pending_q <= 1'b1;
        oam_length_q <= oam_tx_length;
      end
      if (oam_done)
        oam_pending_q <= 1'b0;
    end
  end

  assign oam_tx_busy = oam_pending_q;

  // ---------------------------------------------------------------------------
  // Sizes for the first decision
  logic [11*16-1:0] need_alone;
  logic [11*16-1:0] need_with_report;
  logic [10:0]      fit_fresh;
  logic [6:0]       report_length;
  logic [10:0]      report_cost;
  logic [19:0]      fit_base;
  logic [15:0]      stamp_quanta;
  logic [2:0]       stamp_rest;
  logic             stamp_valid;

  onu_us_fit u_fit (
    .clk             (clk),
    .rst             (rst),
    .cfg_us_1g       (cfg_us_1g),
    .cfg_sync_blocks (cfg_sync_blocks),
    .cfg_report_sets (cfg_report_sets),
    .head_valid      (head_valid),
    .head_length     (head_length),
    .oam_valid       (oam_pending_q && !oam_chosen_q),
    .oam_length      (oam_length_q),
    .need_alone      (need_alone),
    .need_with_report(need_with_report),
    .fresh           (fit_fresh),
    .report_length   (report_length),
    .report_cost     (report_cost),
    .base            (fit_base),
    .stamp_quanta    (stamp_quanta),
    .stamp_rest      (stamp_rest),
    .stamp_valid     (stamp_valid)
  );

  // ---------------------------------------------------------------------------
  // Grant decision
  // In the cycle of grant_start the grant length is compared, by halves, with the shortest
  // grants that onu_us_fit keeps ready; the grant comes a long way from the comparator.
  // The next cycle joins the halves and picks the first frame.
  logic        active_q;
  logic [19:0] limit;
  logic [10:0] fits_first;
  logic        take_grant;
  logic [2:0]  first_kind;
  logic [2:0]  first_queue;
  logic        first_any;
  logic [10:0] first_length;
  logic        grant_q;
  logic [15:0] grant_length_q;
  logic        grant_force_q;
  logic        grant_discovery_q;
  logic [31:0] grant_time_q;
  logic [16:0] line_low_q;
  logic [16:0] line_offset_q;
  logic [2:0]  line_start_rest_q;
  logic [21:0] high_above_q;
  logic [21:0] high_equal_q;
  logic [21:0] low_enough_q;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      grant_q <= 1'b0;
      grant_length_q <= '0;
      grant_force_q <= 1'b0;
      grant_discovery_q <= 1'b0;
      grant_time_q <= '0;
      line_low_q <= '0;
      line_offset_q <= '0;
      line_start_rest_q <= '0;
      high_above_q <= '0;
      high_equal_q <= '0;
      low_enough_q <= '0;
    end else begin
      grant_q <= grant_start;
      // Line time of the first block, ready for the cycle after the decision
      line_offset_q <= gigabit_q ? {cfg_sync_blocks, 1'b0} : {1'b0, stamp_quanta};
      line_low_q <= {1'b0, grant_time_q[15:0]} + {1'b0, line_offset_q[15:0]};
      line_start_rest_q <= gigabit_q ? 3'd0 : stamp_rest;
      if (grant_start) begin
        grant_length_q <= grant_length;
        grant_force_q <= grant_force_report;
        grant_discovery_q <= grant_discovery;
        grant_time_q <= local_time;
        for (int slot = 0; slot < 11; slot++) begin
          logic [15:0] alone;
          logic [15:0] with_report;
          alone = need_alone[16 * slot +: 16];
          with_report = need_with_report[16 * slot +: 16];
          high_above_q[slot] <= grant_length[15:8] > alone[15:8];
          high_equal_q[slot] <= grant_length[15:8] == alone[15:8];
          low_enough_q[slot] <= grant_length[7:0] >= alone[7:0];
          high_above_q[11 + slot] <= grant_length[15:8] > with_report[15:8];
          high_equal_q[11 + slot] <= grant_length[15:8] == with_report[15:8];
          low_enough_q[11 + slot] <= grant_length[7:0] >= with_report[7:0];
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 11; slot++) begin
      logic [4:0] index;
      index = (grant_force_q && (slot != 9)) ? 5'(11 + slot) : 5'(slot);
      fits_first[slot] = fit_fresh[slot]
                         && (high_above_q[index] || (high_equal_q[index] && low_enough_q[index]));
    end

    first_queue = '0;
    for (int q = 0; q < QUEUES; q++)
      if (fits_first[q])
        first_queue = 3'(q);

    first_any = 1'b1;
    first_kind = JOB_DATA;
    first_length = head_length[11 * first_queue +: 11];
    if (grant_discovery_q) begin
      first_kind = JOB_REQUEST;
      first_length = MPCP_LENGTH;
      first_any = (mpcp_tx_kind == 2'd1);
    end else if ((mpcp_tx_kind == 2'd2) && fits_first[10]) begin
      first_kind = JOB_ACK;
      first_length = MPCP_LENGTH;
    end else if (fits_first[7:0] != '0) begin
      first_kind = JOB_DATA;
    end else if (fits_first[8]) begin
      first_kind = JOB_OAM;
      first_length = {3'd0, oam_length_q};
    end else if (grant_force_q && fits_first[9]) begin
      first_kind = JOB_REPORT;
      first_length = {4'd0, report_length};
    end else begin
      first_any = 1'b0;
    end
  end

  assign take_grant = grant_q && !active_q && !quiet && stamp_valid && first_any;

  // The burst is set up in the cycle after the decision, from registered choices.
  logic take_q;

  always_ff @(posedge clk) begin
    if (rst || flush)
      take_q <= 1'b0;
    else
      take_q <= take_grant;
  end

  // ---------------------------------------------------------------------------
  // Burst state
  logic        burst_gigabit_q;
  logic        force_q;
  logic [2:0]  age_q;
  logic [31:0] line_time_q;
  logic [2:0]  line_rest_q;
  logic [23:0] line_high_next_q;
  logic [8:0]  line_low_sum;

  // Line time steps in its low octet, and a carry out of it loads the high part's
  // increment, registered ahead of time because carries are at least 128 writes apart.
  assign line_low_sum = {1'b0, line_time_q[7:0]} + (burst_gigabit_q ? 9'd2 : 9'd1);
  logic        burst_done;
  logic        entry_write;
  // Limit of the fit test for the frames after the first, from the registered grant: the
  // low half is added in the cycle of the decision and the high half in the next.
  logic [19:0] limit_left;
  logic [19:0] limit_right;
  logic [10:0] limit_low_q;

  assign limit_left = gigabit_q ? {3'd0, grant_length_q, 1'b0} : {2'd0, grant_length_q, 2'd0};
  assign limit_right = gigabit_q ? 20'd8 : {4'd0, grant_length_q};
  assign limit = {limit_left[19:10] + limit_right[19:10] + {9'd0, limit_low_q[10]}, limit_low_q[9:0]};

  always_ff @(posedge clk) begin
    if (rst || flush)
      limit_low_q <= '0;
    else
      limit_low_q <= {1'b0, limit_left[9:0]} + {1'b0, limit_right[9:0]};
  end

  // Scheduler
  typedef enum logic [3:0] {
    SEL_IDLE,
    SEL_START,
    SEL_SPLIT,
    SEL_DATA,
    SEL_TAKEN,
    SEL_SETTLE,
    SEL_EVAL,
    SEL_OAM,
    SEL_REPORT,
    SEL_DONE
  } select_t;

  select_t     select_q;
  logic [2:0]  scan_q;
  logic [2:0]  eval_step_q;
  logic        eval_oam_q;
  logic [10:0] eval_length_q;
  logic [9:0]  eval_blocks_q;
  logic [10:0] eval_codes_q;
  logic [3:0]  eval_whole_q;
  logic [4:0]  eval_rest_q;
  logic [9:0]  eval_total_q;
  logic [19:0] eval_need_q;
  logic        eval_over_q;
  logic [15:0] eval_codewords_q;
  logic [15:0] eval_codewords_with_q;
  logic [19:0] eval_span_q;
  logic [10:0] eval_span_low_q;
  logic [19:0] span_left;
  logic [19:0] span_right;
  logic [19:0] eval_codes_sum_q;
  logic        eval_fits;
  logic [15:0] codewords_q;
  logic [4:0]  fill_q;
  logic [19:0] codes_q;
  logic [19:0] limit_q;
  logic [10:0] first_length_q;
  logic [2:0]  first_kind_q;

  // Job list
  logic        job_push;
  logic [2:0]  job_push_kind;
  logic [10:0] job_push_length;
  logic [13:0] job_mem [2];
  logic        job_rd_q;
  logic        job_wr_q;
  logic [1:0]  job_count_q;
  logic        job_pop;
  logic        job_valid;
  logic [2:0]  job_kind;
  logic [10:0] job_length;

  // Fetch of queue words
  logic        rd_start_q;
  logic [2:0]  rd_queue_q;
  logic        rd_next_q;
  logic [7:0]  fetch_left_q;
  logic [2:0]  words_owed_q;
  logic        fetch_idle;
  logic        start_fetch;
  logic        word_consumed;

  assign fetch_idle = (fetch_left_q == 8'd0) && !rd_start_q;

  // ---------------------------------------------------------------------------
  // Registered view of the queue heads
  // The queue manager's head_valid depends on our burst output, so the scheduler reads a
  // registered copy and the loop between the two units holds a flop.
  logic [QUEUES-1:0] head_seen_q;
  logic [QUEUES-1:0] pending_seen_q;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head_seen_q <= '0;
      pending_seen_q <= '0;
    end else begin
      head_seen_q <= head_valid;
      pending_seen_q <= head_pending;
    end
  end

  // ---------------------------------------------------------------------------
  // Scheduler: frames after the first one
  logic [10:0] scan_length;
  logic        scan_fits_room;
  logic [8:0]  split;

  assign scan_length = eval_oam_q ? {3'd0, oam_length_q} : head_length[11 * scan_q +: 11];
  assign split = by_27(eval_total_q);
  assign scan_fits_room = (job_count_q != 2'd2) && (eval_oam_q || (fetch_idle && (words_owed_q != 3'd4)));

  // The fit test takes five cycles: the codewords with the frame, their blocks (62 a
  // codeword, or the codes in 1G) in two halves, the need of the burst, and the compare
  // with the limit.
  assign span_left = {eval_codewords_with_q[13:0], 6'd0};
  assign span_right = {3'd0, eval_codewords_with_q, 1'b0};

  logic [19:0] need_with;

  assign need_with = fit_base + eval_span_q;

  assign eval_fits = (eval_need_q <= limit_q) && !eval_over_q;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      select_q <= SEL_IDLE;
      scan_q <= '0;
      eval_step_q <= '0;
      eval_oam_q <= 1'b0;
      eval_length_q <= '0;
      eval_blocks_q <= '0;
      eval_codes_q <= '0;
      eval_whole_q <= '0;
      eval_rest_q <= '0;
      eval_total_q <= '0;
      eval_need_q <= '0;
      eval_over_q <= 1'b0;
      eval_codewords_q <= '0;
      eval_codewords_with_q <= '0;
      eval_span_q <= '0;
      eval_span_low_q <= '0;
      eval_codes_sum_q <= '0;
      codewords_q <= '0;
      fill_q <= '0;
      codes_q <= '0;
      limit_q <= '0;
      first_length_q <= '0;
      first_kind_q <= JOB_DATA;
      oam_chosen_q <= 1'b0;
    end else begin
      case (select_q)
        SEL_IDLE: begin
          if (take_grant) begin
            first_length_q <= first_length;
            first_kind_q <= first_kind;
            select_q <= SEL_START;
            scan_q <= (first_kind == JOB_DATA) ? first_queue : 3'd7;
            if (first_kind == JOB_OAM)
              oam_chosen_q <= 1'b1;
          end
        end

        // Room taken by the first frame and by the REPORT of a force-report grant, over
        // two cycles: sizes, then the codeword split
        SEL_START: begin
          logic [10:0] blocks;
          logic [10:0] codes;
          limit_q <= limit;
          blocks = blocks_of(first_length_q);
          codes = codes_of(first_length_q);
          if (force_q && (first_kind_q != JOB_REPORT)) begin
            blocks = blocks + report_cost;
            codes = codes + report_cost;
          end
          eval_total_q <= blocks[9:0];
          eval_codes_sum_q <= {9'd0, codes};
          select_q <= SEL_SPLIT;
        end

        SEL_SPLIT: begin
          codewords_q <= {12'd0, split[8:5]};
          fill_q <= split[4:0];
          codes_q <= eval_codes_sum_q;
          case (first_kind_q)
            JOB_REQUEST, JOB_REPORT: select_q <= SEL_DONE;
            JOB_OAM: select_q <= SEL_REPORT;
            JOB_DATA: select_q <= SEL_TAKEN;
            default: select_q <= SEL_DATA;
          endcase
        end

        // The queue manager's view of a taken head needs two cycles to reach the
        // registered copy below.
        SEL_TAKEN: begin
          select_q <= SEL_SETTLE;
        end

        SEL_SETTLE: begin
          select_q <= SEL_DATA;
        end

        SEL_DATA: begin
          if (head_seen_q[scan_q]) begin
            eval_oam_q <= 1'b0;
            eval_step_q <= '0;
            select_q <= SEL_EVAL;
          end else if (!pending_seen_q[scan_q]) begin
            if (scan_q == 3'd0)
              select_q <= SEL_OAM;
            else
              scan_q <= scan_q - 3'd1;
          end
        end

        SEL_OAM: begin
          if (oam_pending_q && !oam_chosen_q) begin
            eval_oam_q <= 1'b1;
            eval_step_q <= '0;
            select_q <= SEL_EVAL;
          end else begin
            select_q <= SEL_REPORT;
          end
        end

        // Steps: sizes, block total, codeword split, codewords, their blocks in two halves,
        // need, fit test
        SEL_EVAL: begin
          case (eval_step_q)
            3'd0: begin
              eval_length_q <= scan_length;
              eval_blocks_q <= 10'(blocks_of(scan_length));
              eval_codes_q <= codes_of(scan_length);
              eval_step_q <= 3'd1;
            end
            3'd1: begin
              eval_total_q <= {5'd0, fill_q} + eval_blocks_q;
              eval_codes_sum_q <= codes_q + {9'd0, eval_codes_q};
              eval_step_q <= 3'd2;
            end
            3'd2: begin
              eval_whole_q <= split[8:5];
              eval_rest_q <= split[4:0];
              eval_step_q <= 3'd3;
            end
            3'd3: begin
              eval_codewords_q <= codewords_q + {12'd0, eval_whole_q};
              eval_codewords_with_q <= codewords_q + {12'd0, eval_whole_q} + {15'd0, (eval_rest_q != 5'd0)};
              eval_over_q <= (codewords_q[15:14] != 2'd0);
              eval_step_q <= 3'd4;
            end
            3'd4: begin
              eval_span_low_q <= {1'b0, span_left[9:0]} + {1'b0, ~span_right[9:0]} + 11'd1;
              eval_step_q <= 3'd5;
            end
            3'd5: begin
              if (burst_gigabit_q)
                eval_span_q <= eval_codes_sum_q;
              else
                eval_span_q <= {span_left[19:10] + ~span_right[19:10] + {9'd0, eval_span_low_q[10]},
                                eval_span_low_q[9:0]};
              eval_step_q <= 3'd6;
            end
            3'd6: begin
              eval_need_q <= need_with;
              eval_step_q <= 3'd7;
            end
            default: begin
              if (!eval_fits) begin
                if (eval_oam_q)
                  select_q <= SEL_REPORT;
                else if (scan_q == 3'd0)
                  select_q <= SEL_OAM;
                else begin
                  scan_q <= scan_q - 3'd1;
                  select_q <= SEL_DATA;
                end
              end else if (scan_fits_room) begin
                codewords_q <= eval_codewords_q;
                fill_q <= eval_rest_q;
                codes_q <= eval_codes_sum_q;
                if (eval_oam_q) begin
                  oam_chosen_q <= 1'b1;
                  select_q <= SEL_REPORT;
                end else begin
                  select_q <= SEL_TAKEN;
                end
              end
            end
          endcase
        end

        SEL_REPORT: begin
          if (!force_q)
            select_q <= SEL_DONE;
          else if (job_count_q != 2'd2)
            select_q <= SEL_DONE;
        end

        default: begin
          if (burst_done)
            select_q <= SEL_IDLE;
        end
      endcase

      if (burst_done) begin
        select_q <= SEL_IDLE;
        oam_chosen_q <= 1'b0;
      end
      if (oam_done)
        oam_chosen_q <= 1'b0;
    end
  end

  logic eval_take;

  assign eval_take = (select_q == SEL_EVAL) && (eval_step_q == 3'd7) && eval_fits && scan_fits_room;
  assign start_fetch = (take_grant && (first_kind == JOB_DATA)) || (eval_take && !eval_oam_q);

  always_comb begin
    job_push = 1'b0;
    job_push_kind = JOB_DATA;
    job_push_length = eval_length_q;
    if (eval_take) begin
      job_push = 1'b1;
      job_push_kind = eval_oam_q ? JOB_OAM : JOB_DATA;
      job_push_length = eval_length_q;
    end else if ((select_q == SEL_REPORT) && force_q && (job_count_q != 2'd2)) begin
      job_push = 1'b1;
      job_push_kind = JOB_REPORT;
      job_push_length = {4'd0, report_length};
    end
  end

  // ---------------------------------------------------------------------------
  // Job list
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      job_mem[0] <= '0;
      job_mem[1] <= '0;
      job_rd_q <= 1'b0;
      job_wr_q <= 1'b0;
      job_count_q <= '0;
    end else begin
      if (job_push) begin
        job_mem[job_wr_q] <= {job_push_kind, job_push_length};
        job_wr_q <= !job_wr_q;
      end
      if (job_pop)
        job_rd_q <= !job_rd_q;
      job_count_q <= job_count_q + {1'b0, job_push} - {1'b0, job_pop};
    end
  end

  assign job_valid = (job_count_q != 2'd0);
  assign job_kind = job_mem[job_rd_q][13:11];
  assign job_length = job_mem[job_rd_q][10:0];

  // ---------------------------------------------------------------------------
  // Queue words: at most four asked for and not yet used
  logic [63:0] buffer_mem [4];
  logic [1:0]  buffer_rd_q;
  logic [1:0]  buffer_wr_q;
  logic [2:0]  buffer_count_q;
  logic        buffer_push;
  logic        word_available;
  logic        word_arriving;
  logic [63:0] queue_word;
  logic        ask_next;
  logic [10:0] fetch_length;

  // A word still on its way when a flush cleared the count is not taken.
  assign word_arriving = rd_valid && (words_owed_q != 3'd0);
  assign word_available = (buffer_count_q != 3'd0) || word_arriving;
  assign queue_word = (buffer_count_q != 3'd0) ? buffer_mem[buffer_rd_q] : rd_data;
  assign buffer_push = word_arriving && !((buffer_count_q == 3'd0) && word_consumed);
  assign ask_next = (fetch_left_q != 8'd0) && (words_owed_q != 3'd4) && !flush;
  assign fetch_length = take_q ? first_length_q : eval_length_q;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      for (int entry = 0; entry < 4; entry++)
        buffer_mem[entry] <= '0;
      buffer_rd_q <= '0;
      buffer_wr_q <= '0;
      buffer_count_q <= '0;
      rd_start_q <= 1'b0;
      rd_queue_q <= '0;
      rd_next_q <= 1'b0;
      fetch_left_q <= '0;
      words_owed_q <= '0;
    end else begin
      // A free entry follows rd_data, and buffer_push only moves the pointer.
      if (buffer_count_q != 3'd4)
        buffer_mem[buffer_wr_q] <= rd_data;
      if (buffer_push)
        buffer_wr_q <= buffer_wr_q + 2'd1;
      if (word_consumed && (buffer_count_q != 3'd0))
        buffer_rd_q <= buffer_rd_q + 2'd1;
      buffer_count_q <= buffer_count_q + {2'd0, buffer_push}
                        - {2'd0, word_consumed && (buffer_count_q != 3'd0)};

      rd_start_q <= start_fetch;
      rd_next_q <= ask_next;
      if (start_fetch)
        rd_queue_q <= take_grant ? first_queue : scan_q;
      if ((take_q && (first_kind_q == JOB_DATA)) || (eval_take && !eval_oam_q))
        fetch_left_q <= 8'((fetch_length + 11'd7) >> 3) - 8'd1;
      else if (ask_next)
        fetch_left_q <= fetch_left_q - 8'd1;
      words_owed_q <= words_owed_q + {2'd0, start_fetch || ask_next} - {2'd0, word_consumed};
    end
  end

  assign rd_start = rd_start_q;
  assign rd_queue = rd_queue_q;
  assign rd_next = rd_next_q;

  // ---------------------------------------------------------------------------
  // Emitter
  typedef enum logic [3:0] {
    EM_IDLE,
    EM_NEXT,
    EM_START,
    EM_PRE1,
    EM_BODY,
    EM_TAIL,
    EM_TERM,
    EM_IDLE_BLOCK,
    EM_FILL,
    EM_PARITY
  } emit_t;

  emit_t       emit_q;
  logic [2:0]  kind_q;
  logic        kind_data_q;
  logic [7:0]  words_left_q;
  logic        at_last_q;
  logic [3:0]  last_count_q;
  logic        half_q;
  logic [63:0] last_word_q;
  logic [2:0]  tail_index_q;
  logic [2:0]  tail_entries;
  logic        flip_q;
  logic        flip_pending_q;
  logic [7:0]  flip_bits_q;
  logic        final_frame;
  logic [1:0]  parity_index_q;
  logic [4:0]  cw_fill_q;
  logic        parity_due_q;
  logic        first_entry_q;
  logic [57:0] scrambler_q;
  logic [31:0] stamp_q;
  logic [9:0]  frames_q;
  logic        report_q;

  // Word sources
  logic        gen_valid;
  logic [63:0] gen_word;
  logic        gen_start;
  logic [1:0]  gen_kind;
  logic        source_valid;
  logic [63:0] source_word;
  logic        crc_ready;
  logic [31:0] fcs;
  logic        crc_push;
  logic [3:0]  crc_count;

  always_comb begin
    case (kind_q)
      JOB_REQUEST: gen_kind = 2'd0;
      JOB_ACK: gen_kind = 2'd1;
      JOB_REPORT: gen_kind = 2'd2;
      default: gen_kind = 2'd3;
    endcase
  end

  assign source_valid = kind_data_q ? word_available : gen_valid;
  assign source_word = kind_data_q ? queue_word : gen_word;

  // Frame words and the tail
  logic        last_word;
  logic [3:0]  word_count;
  logic [95:0] tail_octets;
  logic [95:0] tail_q;
  logic [63:0] tail_block_q;
  logic [63:0] tail_term_q;
  logic [31:0] fcs_q;
  logic [7:0]  data_words;

  assign last_word = at_last_q;
  assign word_count = last_word ? last_count_q : 4'd8;
  assign tail_octets = ({32'd0, last_word_q} & ~({96{1'b1}} << {last_count_q, 3'd0}))
                       | ({64'd0, fcs} << {last_count_q, 3'd0});
  assign data_words = 8'((job_length + 11'd7) >> 3);
  assign tail_entries = final_frame ? (3'(last_count_q[3:2]) + 3'(last_count_q[1:0] != 2'd0) + 3'd2)
                                      : (3'(last_count_q[3:2]) + 3'(last_count_q[1:0] != 2'd0) + 3'd4);

  // Preamble
  logic [15:0] frame_llid;
  logic [7:0]  frame_crc;
  logic        preamble_flip;

  assign frame_llid = (kind_q == JOB_REQUEST) ? DISCOVERY_LLID : llid_q;
  assign frame_crc = (kind_q == JOB_REQUEST) ? discovery_crc_q : llid_crc_q;
  assign preamble_flip = disparity_flip(frame_llid[15:8]) ^ disparity_flip(frame_llid[7:0])
                         ^ disparity_flip(frame_crc);

  // 1G tail codes, counted from the first octet of the last word
  function automatic logic [8:0] tail_code(input logic [4:0] position, input logic [3:0] count,
                                           input logic [95:0] octets, input logic burst_end,
                                           input logic disparity_positive);
    logic [4:0] end_position;
    logic [4:0] idle_start;
    logic [4:0] idle_offset;
    end_position = {1'b0, count} + 5'd4;
    idle_start = {1'b0, count} + 5'd6 + {4'd0, count[0]};
    idle_offset = position - idle_start;
    if (position < end_position)
      return {1'b0, octets[8 * position +: 8]};
    if (position == end_position)
      return CODE_T;
    if (burst_end || (position < idle_start))
      return CODE_R;
    if (!idle_offset[0])
      return CODE_K28_5;
    if ((idle_offset == 5'd1) && disparity_positive)
      return CODE_D5_6;
    return CODE_D16_2;
  endfunction

  // Entry of this cycle
  logic        emit;
  logic        emit_data_class;
  logic        emit_parity;
  logic [1:0]  entry_header;
  logic [63:0] entry_payload;
  logic [63:0] code_payload;
  logic        entry_last;
  logic        consume;
  logic        rs_ready;
  logic        parity_ready;
  logic [255:0] parity;
  logic        fifo_full;
  logic        fifo_empty;
  logic        next_known;
  logic [2:0]  first_age;
  logic        first_wait;
  logic        fcs_ready;
  logic        crc_pending_q;

  assign next_known = job_valid || (select_q == SEL_DONE);
  assign final_frame = !job_valid && (select_q == SEL_DONE);
  assign first_age = burst_gigabit_q ? FIRST_ENTRY_AGE_1G : FIRST_ENTRY_AGE_10G;
  assign first_wait = first_entry_q && (age_q < first_age);
  // The tail is registered once the FCS is final, and it goes out a cycle later, so the
  // FCS shift stays off the path into the crossing.
  logic fcs_final;
  logic fcs_seen_q;

  assign fcs_final = crc_ready && !crc_pending_q;
  assign fcs_ready = fcs_final && fcs_seen_q;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fcs_seen_q <= 1'b0;
      fcs_q <= '0;
      tail_q <= '0;
      tail_block_q <= '0;
      tail_term_q <= '0;
    end else begin
      fcs_seen_q <= fcs_final;
      fcs_q <= fcs;
      tail_q <= tail_octets;
      tail_block_q <= (last_count_q >= 4'd4) ? tail_octets[63:0]
                                              : terminate(tail_octets[55:0], last_count_q[2:0] + 3'd4);
      tail_term_q <= terminate({24'd0, tail_octets[95:64]}, 3'(last_count_q - 4'd4));
    end
  end

  always_comb begin
    emit = 1'b0;
    emit_data_class = !burst_gigabit_q;
    emit_parity = 1'b0;
    entry_header = burst_gigabit_q ? 2'b00 : 2'b01;
    entry_payload = '0;
    code_payload = '0;
    entry_last = 1'b0;
    consume = 1'b0;
    crc_push = 1'b0;
    crc_count = word_count;

    if (!burst_gigabit_q && parity_due_q && (emit_q != EM_NEXT) && (emit_q != EM_IDLE)) begin
      // Parity blocks, neither scrambled nor counted in the codeword
      emit = parity_ready;
      emit_data_class = 1'b0;
      emit_parity = 1'b1;
      entry_header = ((parity_index_q == 2'd0) || (parity_index_q == 2'd3)) ? 2'b00 : 2'b11;
      entry_payload = parity[64 * parity_index_q +: 64];
      entry_last = (emit_q == EM_FILL) && (parity_index_q == 2'd3);
    end else begin
      case (emit_q)
        EM_START: begin
          emit = !first_wait;
          if (burst_gigabit_q)
            code_payload = {28'd0, {1'b0, 8'h55}, {1'b0, 8'hD5}, {1'b0, 8'h55}, CODE_S};
          else
            entry_payload = {frame_crc, frame_llid[7:0], frame_llid[15:8], 8'h55, 8'h55, 8'hD5, 8'h55, 8'h78};
        end
        EM_PRE1: begin
          emit = !first_wait;
          code_payload = {28'd0, {1'b0, frame_crc}, {1'b0, frame_llid[7:0]}, {1'b0, frame_llid[15:8]},
                          {1'b0, 8'h55}};
        end
        EM_BODY: begin
          if (!last_word) begin
            emit = source_valid;
            if (burst_gigabit_q) begin
              consume = half_q && source_valid;
            end else begin
              entry_header = 2'b10;
              consume = source_valid;
            end
          end else begin
            // The last word only goes to the CRC here; its octets leave with the FCS.
            consume = source_valid && crc_ready;
          end
          crc_push = consume;
        end
        EM_TAIL: begin
          if (burst_gigabit_q) begin
            emit = fcs_ready && next_known;
            for (int code = 0; code < 4; code++)
              code_payload[9 * code +: 9] = tail_code(5'({tail_index_q, 2'(code)}), last_count_q,
                                                      tail_q, final_frame,
                                                      flip_q ^ word_flip(fcs_bytes(fcs_q), 4'd4));
            entry_last = final_frame && (tail_index_q == tail_entries - 3'd1);
          end else if (last_count_q >= 4'd4) begin
            emit = fcs_ready;
            entry_header = 2'b10;
            entry_payload = tail_block_q;
          end else begin
            emit = fcs_ready;
            entry_payload = tail_block_q;
          end
        end
        EM_TERM: begin
          emit = 1'b1;
          entry_payload = tail_term_q;
        end
        EM_IDLE_BLOCK, EM_FILL: begin
          emit = 1'b1;
          entry_payload = 64'h1E;
        end
        default: begin
        end
      endcase
    end
  end

  function automatic logic [63:0] fcs_bytes(input logic [31:0] value);
    return {32'd0, value};
  endfunction

  function automatic logic [63:0] terminate(input logic [55:0] octets, input logic [2:0] count);
    logic [7:0]  block_type;
    logic [55:0] kept;
    case (count)
      3'd0: block_type = 8'h87;
      3'd1: block_type = 8'h99;
      3'd2: block_type = 8'hAA;
      3'd3: block_type = 8'hB4;
      3'd4: block_type = 8'hCC;
      3'd5: block_type = 8'hD2;
      3'd6: block_type = 8'hE1;
      default: block_type = 8'hFF;
    endcase
    kept = octets & ~({56{1'b1}} << {count, 3'd0});
    return {kept, block_type};
  endfunction

  // Writes
  logic        write_ok;
  logic [63:0] scrambled;
  logic [57:0] scrambler_next;
  logic [TXF_WIDTH-1:0] entry;

  assign write_ok = !fifo_full && (!emit_data_class || emit_parity || rs_ready);
  assign entry_write = emit && write_ok;
  assign word_consumed = consume && (emit ? write_ok : 1'b1) && kind_data_q;
  // Frame words join the entry at its last multiplexer, behind the scrambler, because they
  // arrive late from the bank read. The body selects depend on flops only.
  logic        body_10g;
  logic        body_1g;
  logic [63:0] body_scrambled;
  logic [63:0] other_scrambled;
  logic [63:0] body_codes;
  logic [63:0] other_data;

  assign body_10g = (emit_q == EM_BODY) && !burst_gigabit_q && !parity_due_q;
  assign body_1g = (emit_q == EM_BODY) && burst_gigabit_q;
  assign body_scrambled = scramble(source_word, scrambler_q);
  assign other_scrambled = scramble(entry_payload, scrambler_q);
  assign body_codes = half_q ? {28'd0, 1'b0, source_word[63:56], 1'b0, source_word[55:48],
                                1'b0, source_word[47:40], 1'b0, source_word[39:32]}
                             : {28'd0, 1'b0, source_word[31:24], 1'b0, source_word[23:16],
                                1'b0, source_word[15:8], 1'b0, source_word[7:0]};
  // 1G codes are never scrambled and keep their own path to the crossing.
  assign other_data = burst_gigabit_q ? code_payload
                                      : ((emit_data_class && !emit_parity) ? other_scrambled : entry_payload);
  assign scrambled = body_10g ? body_scrambled : other_scrambled;
  assign scrambler_next = scrambled[63:6];
  assign entry = {first_entry_q && !emit_parity, entry_last, entry_header,
                  body_10g ? body_scrambled : (body_1g ? body_codes : other_data)};

  logic consume_done;

  assign consume_done = consume && (emit ? write_ok : 1'b1);
  assign gen_start = ((emit_q == EM_NEXT) && job_valid && (job_kind != JOB_DATA))
                     || (take_q && (first_kind_q != JOB_DATA));

  // Emitter state
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      emit_q <= EM_IDLE;
      kind_q <= JOB_DATA;
      kind_data_q <= 1'b1;
      words_left_q <= '0;
      at_last_q <= 1'b0;
      last_count_q <= '0;
      half_q <= 1'b0;
      last_word_q <= '0;
      tail_index_q <= '0;
      flip_q <= 1'b0;
      flip_pending_q <= 1'b0;
      flip_bits_q <= '0;
      crc_pending_q <= 1'b0;
      parity_index_q <= '0;
      cw_fill_q <= '0;
      parity_due_q <= 1'b0;
      first_entry_q <= 1'b0;
      scrambler_q <= '1;
      stamp_q <= '0;
      frames_q <= '0;
      report_q <= 1'b0;
    end else begin
      // First frame, straight from the decision
      if (take_q) begin
        kind_q <= first_kind_q;
        kind_data_q <= (first_kind_q == JOB_DATA);
        words_left_q <= 8'((first_length_q + 11'd7) >> 3) - 8'd1;
        at_last_q <= (first_length_q <= 11'd8);
        last_count_q <= (first_length_q[2:0] == 3'd0) ? 4'd8 : {1'b0, first_length_q[2:0]};
        half_q <= 1'b0;
        flip_q <= 1'b0;
        emit_q <= EM_START;
        first_entry_q <= 1'b1;
        scrambler_q <= '1;
        cw_fill_q <= '0;
        parity_due_q <= 1'b0;
        parity_index_q <= '0;
        frames_q <= '0;
        report_q <= 1'b0;
      end

      if (entry_write) begin
        first_entry_q <= first_entry_q && emit_parity;
        if (emit_data_class && !emit_parity) begin
          scrambler_q <= scrambler_next;
          cw_fill_q <= cw_fill_q + 5'd1;
          parity_due_q <= (cw_fill_q == 5'd26);
        end
        if (emit_parity) begin
          parity_index_q <= parity_index_q + 2'd1;
          if (parity_index_q == 2'd3) begin
            cw_fill_q <= '0;
            parity_due_q <= 1'b0;
          end
        end
      end

      // Disparity of a consumed word is folded in a cycle later, off the bank read path.
      flip_pending_q <= consume_done;
      crc_pending_q <= crc_push && consume_done;
      for (int octet = 0; octet < 8; octet++)
        flip_bits_q[octet] <= disparity_flip(source_word[8 * octet +: 8]) && (4'(octet) < word_count);
      if (flip_pending_q)
        flip_q <= flip_q ^ (^flip_bits_q);
      if (consume_done) begin
        if (burst_gigabit_q)
          half_q <= 1'b0;
        words_left_q <= words_left_q - 8'd1;
        at_last_q <= (words_left_q == 8'd1);
        if (last_word) begin
          last_word_q <= source_word;
          tail_index_q <= '0;
          emit_q <= EM_TAIL;
        end
      end else if (entry_write && (emit_q == EM_BODY) && burst_gigabit_q) begin
        half_q <= 1'b1;
      end

      if (!(entry_write && emit_parity)) begin
        case (emit_q)
          EM_NEXT: begin
            if (job_valid) begin
              kind_q <= job_kind;
              kind_data_q <= (job_kind == JOB_DATA);
              words_left_q <= data_words - 8'd1;
              at_last_q <= (data_words == 8'd1);
              last_count_q <= (job_length[2:0] == 3'd0) ? 4'd8 : {1'b0, job_length[2:0]};
              half_q <= 1'b0;
              flip_q <= 1'b0;
              emit_q <= EM_START;
            end else if ((select_q == SEL_DONE) && burst_gigabit_q) begin
              emit_q <= EM_IDLE;
            end else if (select_q == SEL_DONE) begin
              emit_q <= EM_FILL;
            end
          end
          EM_START: begin
            if (entry_write) begin
              flip_q <= preamble_flip;
              stamp_q <= line_time_q;
              if (burst_gigabit_q)
                emit_q <= EM_PRE1;
              else
                emit_q <= EM_BODY;
            end
          end
          EM_PRE1: begin
            if (entry_write)
              emit_q <= EM_BODY;
          end
          EM_TAIL: begin
            if (entry_write) begin
              if (burst_gigabit_q) begin
                tail_index_q <= tail_index_q + 3'd1;
                if (tail_index_q == tail_entries - 3'd1) begin
                  frames_q <= frames_q + {9'd0, kind_data_q};
                  report_q <= report_q || (kind_q == JOB_REPORT);
                  if (final_frame)
                    emit_q <= EM_IDLE;
                  else
                    emit_q <= EM_NEXT;
                end
              end else if (last_count_q >= 4'd4) begin
                emit_q <= EM_TERM;
              end else begin
                emit_q <= EM_IDLE_BLOCK;
              end
            end
          end
          EM_TERM: begin
            if (entry_write)
              emit_q <= EM_IDLE_BLOCK;
          end
          EM_IDLE_BLOCK: begin
            if (entry_write) begin
              frames_q <= frames_q + {9'd0, kind_data_q};
              report_q <= report_q || (kind_q == JOB_REPORT);
              emit_q <= EM_NEXT;
            end
          end
          EM_FILL: begin
          end
          default: begin
          end
        endcase
      end

      if (entry_write && entry_last)
        emit_q <= EM_IDLE;
    end
  end

  assign job_pop = (emit_q == EM_NEXT) && job_valid && !(entry_write && emit_parity);

  // Frame completion events
  logic frame_complete;

  assign frame_complete = entry_write && !emit_parity
                          && (((emit_q == EM_IDLE_BLOCK) && !burst_gigabit_q)
                              || ((emit_q == EM_TAIL) && burst_gigabit_q && (tail_index_q == tail_entries - 3'd1)));
  assign oam_done = frame_complete && (kind_q == JOB_OAM);
  assign burst_done = entry_write && entry_last;

  // ---------------------------------------------------------------------------
  // Burst registers, line time and the views of the queue manager
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      active_q <= 1'b0;
      burst_gigabit_q <= 1'b0;
      force_q <= 1'b0;
      age_q <= '0;
    end else begin
      if (take_grant) begin
        active_q <= 1'b1;
        burst_gigabit_q <= gigabit_q;
        force_q <= grant_force_q && !grant_discovery_q;
        age_q <= 3'd1;
      end else if (age_q != 3'd7 && age_q != 3'd0) begin
        age_q <= age_q + 3'd1;
      end
      if (burst_done)
        active_q <= 1'b0;
    end
  end

  // Line time is loaded in the cycle after the decision and steps with the entries.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      line_time_q <= '0;
      line_rest_q <= '0;
      line_high_next_q <= 24'd1;
    end else begin
      line_high_next_q <= line_time_q[31:8] + 24'd1;
      if (take_q) begin
        line_time_q <= {grant_time_q[31:16] + {15'd0, line_offset_q[16]} + {15'd0, line_low_q[16]},
                        line_low_q[15:0]};
        line_rest_q <= line_start_rest_q;
      end else if (entry_write) begin
        if (burst_gigabit_q) begin
          line_time_q[7:0] <= line_low_sum[7:0];
          if (line_low_sum[8])
            line_time_q[31:8] <= line_high_next_q;
        end else if (line_rest_q >= 3'd3) begin
          line_time_q[7:0] <= line_low_sum[7:0];
          if (line_low_sum[8])
            line_time_q[31:8] <= line_high_next_q;
          line_rest_q <= line_rest_q - 3'd3;
        end else begin
          line_rest_q <= line_rest_q + 3'd2;
        end
      end
    end
  end

  assign burst = active_q && (select_q != SEL_DONE);
  assign freeze = active_q && force_q && !report_q;
  assign rd_abort = flush;

  // ---------------------------------------------------------------------------
  // Frame words that the framer builds
  onu_us_mpcp_gen u_gen (
    .clk            (clk),
    .rst            (rst),
    .cfg_mac_base   (cfg_mac_base[47:3]),
    .cfg_report_sets(cfg_report_sets),
    .gigabit        (burst_gigabit_q),
    .start          (gen_start),
    .kind           (gen_kind),
    .timestamp      (stamp_q),
    .flags          (mpcp_tx_flags),
    .ack_llid       (mpcp_tx_llid),
    .ack_sync_time  (mpcp_tx_sync_time),
    .report_values  (report_values),
    .report_settled (report_settled),
    .oam_lock       (oam_pending_q),
    .oam_wr_en      (oam_tx_wr_en),
    .oam_wr_addr    (oam_tx_wr_addr),
    .oam_wr_data    (oam_tx_wr_data),
    .word_valid     (gen_valid),
    .word           (gen_word),
    .word_take      (consume_done && !kind_data_q)
  );

  onu_us_crc32 u_crc (
    .clk  (clk),
    .rst  (rst),
    .start(gen_start || ((emit_q == EM_NEXT) && job_valid) || take_q),
    .push (crc_push && consume_done),
    .data (source_word),
    .count(crc_count),
    .ready(crc_ready),
    .fcs  (fcs)
  );

  onu_us_rs_enc u_rs (
    .clk         (clk),
    .rst         (rst),
    .clear       (flush || take_q || (entry_write && emit_parity && (parity_index_q == 2'd3))),
    .push        (entry_write && emit_data_class && !emit_parity),
    .push_data   (scrambled),
    .push_ready  (rs_ready),
    .parity_ready(parity_ready),
    .parity      (parity)
  );

  onu_us_txfifo u_fifo (
    .clk           (clk),
    .clear         (rst || flush),
    .write         (entry_write),
    .write_data    (entry),
    .full          (fifo_full),
    .empty         (fifo_empty),
    .fifo_wptr_gray(fifo_wptr_gray),
    .fifo_rptr_gray(fifo_rptr_gray),
    .fifo_raddr    (fifo_raddr),
    .fifo_rdata    (fifo_rdata),
    .sent          (rd_commit)
  );

  // ---------------------------------------------------------------------------
  // Counters and events
  // Frames count when their burst ends, so a flushed burst adds nothing.
  // Each counter is two 16-bit halves. The high half's increment is registered ahead of
  // time, so an update is a 16-bit add and a select, and the two halves change together.
  logic [15:0] frames_low_q;
  logic [15:0] frames_high_q;
  logic [15:0] frames_high_next_q;
  logic [15:0] bursts_low_q;
  logic [15:0] bursts_high_q;
  logic [15:0] bursts_high_next_q;
  logic [15:0] reports_low_q;
  logic [15:0] reports_high_q;
  logic [15:0] reports_high_next_q;
  logic [16:0] frames_low_sum;
  logic [16:0] bursts_low_sum;
  logic [16:0] reports_low_sum;
  logic        mpcp_sent_q;
  logic        oam_done_q;
  logic        busy_q;

  // The counters follow a registered copy of the burst end, off the write-enable path.
  logic       burst_done_q;
  logic [9:0] burst_frames_q;
  logic       burst_report_q;

  assign frames_low_sum = {1'b0, frames_low_q} + {7'd0, burst_frames_q};
  assign bursts_low_sum = {1'b0, bursts_low_q} + 17'd1;
  assign reports_low_sum = {1'b0, reports_low_q} + 17'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_low_q <= '0;
      frames_high_q <= '0;
      frames_high_next_q <= 16'd1;
      bursts_low_q <= '0;
      bursts_high_q <= '0;
      bursts_high_next_q <= 16'd1;
      reports_low_q <= '0;
      reports_high_q <= '0;
      reports_high_next_q <= 16'd1;
      mpcp_sent_q <= 1'b0;
      oam_done_q <= 1'b0;
      busy_q <= 1'b0;
      burst_done_q <= 1'b0;
      burst_frames_q <= '0;
      burst_report_q <= 1'b0;
    end else begin
      burst_done_q <= burst_done;
      if (burst_done) begin
        burst_frames_q <= frames_q + {9'd0, kind_data_q && burst_gigabit_q};
        burst_report_q <= report_q || (kind_q == JOB_REPORT);
      end

      // Burst ends are many cycles apart, so the high increments are always ready.
      frames_high_next_q <= frames_high_q + 16'd1;
      bursts_high_next_q <= bursts_high_q + 16'd1;
      reports_high_next_q <= reports_high_q + 16'd1;
      if (burst_done_q) begin
        frames_low_q <= frames_low_sum[15:0];
        if (frames_low_sum[16])
          frames_high_q <= frames_high_next_q;
        bursts_low_q <= bursts_low_sum[15:0];
        if (bursts_low_sum[16])
          bursts_high_q <= bursts_high_next_q;
        if (burst_report_q) begin
          reports_low_q <= reports_low_sum[15:0];
          if (reports_low_sum[16])
            reports_high_q <= reports_high_next_q;
        end
      end

      mpcp_sent_q <= frame_complete && ((kind_q == JOB_REQUEST) || (kind_q == JOB_ACK));
      oam_done_q <= oam_done;
      busy_q <= active_q || !fifo_empty || oam_pending_q;
    end
  end

  // The high increments need one cycle between two burst ends.
  always_ff @(posedge clk) begin
    if (!rst && burst_done_q)
      assert (!burst_done);
  end

  assign mpcp_tx_sent = mpcp_sent_q;
  assign ev_oam_tx_done = oam_done_q;
  assign us_counters = {reports_high_q, reports_low_q, drop_count, bursts_high_q, bursts_low_q,
                        frames_high_q, frames_low_q};
  assign busy = busy_q;

endmodule
