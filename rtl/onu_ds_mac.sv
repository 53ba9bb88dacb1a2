// Downstream MAC. Entries of the receive crossing are read at most once every four
// cycles and pass through the RS decoder or straight on, then through the descrambler,
// the block classifier and the frame stage, which hands out UNI words at a fixed delay
// from the crossing read. Frames to the MAC Control, Slow Protocols and own addresses
// are also copied, without their FCS, to the MPCP engine or the OAM mailbox.
module onu_ds_mac
  import onu_pkg::*;
#(
  // Cycles from fec_in_valid to fec_out_valid of onu_fec_dec
  parameter int FEC_DELAY = 272
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        rx_lock_core,

  // Receive crossing, read side
  input  logic [3:0]  fifo_wptr_gray,
  output logic [3:0]  fifo_rptr_gray,
  output logic [2:0]  fifo_raddr,
  input  logic [RXF_WIDTH-1:0] fifo_rdata,

  // Configuration
  input  logic        cfg_fec_enable,
  input  logic [47:0] cfg_mac_base,
  input  logic [LLID_ENTRIES*LLID_ENTRY_WIDTH-1:0] llid_table,

  // Decoder
  output logic        fec_clear,
  output logic        fec_in_valid,
  output logic [1:0]  fec_in_header,
  output logic [63:0] fec_in_payload,
  input  logic        fec_out_valid,
  input  logic [1:0]  fec_out_header,
  input  logic [63:0] fec_out_payload,
  input  logic        fec_aligned,
  input  logic        fec_cw_done,
  input  logic        fec_cw_uncorrectable,
  input  logic [4:0]  fec_cw_corrected,

  // UNI
  output logic [15:0] uni_ds_data,
  output logic        uni_ds_valid,
  output logic        uni_ds_first,
  output logic        uni_ds_last,
  output logic        uni_ds_odd,
  output logic        uni_ds_error,
  output logic [2:0]  uni_ds_link,
  input  logic        uni_ds_ready,

  // MPCP engine
  output logic        mpcp_rx_valid,
  output logic [15:0] mpcp_rx_data,
  output logic        mpcp_rx_first,
  output logic        mpcp_rx_last,
  output logic        mpcp_rx_ok,
  output logic        mpcp_rx_odd,
  output logic [2:0]  mpcp_rx_link,

  // OAM receive mailbox
  input  logic [4:0]  oam_rx_rd_addr,
  output logic [31:0] oam_rx_rd_data,
  output logic        oam_rx_full,
  output logic [7:0]  oam_rx_length,
  input  logic        oam_rx_release,

  // Status
  output logic        busy,
  output logic [8*32-1:0] ds_counters,
  output logic [2*32-1:0] fec_counters,
  output logic        ev_oam_rx,
  output logic        ev_fec_uncorrectable
);

  // Crossing read
  // Reads are spaced by at least four cycles, which the decoder's syndrome stage and
  // the UNI word rate both need. Blocks arrive every 6.6 to 7 cycles, so the spacing
  // only holds back an entry after the region wakes with several entries waiting.
  logic [3:0] wptr_gray_sync;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_gray;
  logic [3:0] read_pointer_next;
  logic [1:0] read_gap;
  logic       entry_visible;
  logic       read_entry;

  sync_cell #(
    .WIDTH(4)
  ) u_wptr_sync (
    .clk(clk),
    .d  (fifo_wptr_gray),
    .q  (wptr_gray_sync)
  );

  assign entry_visible = (wptr_gray_sync != read_pointer_gray);
  assign read_entry = entry_visible && (read_gap == 2'd3) && !flush;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      read_gap <= 2'd3;
    end else if (read_entry) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      read_gap <= 2'd0;
    end else if (read_gap != 2'd3) begin
      read_gap <= read_gap + 2'd1;
    end
  end

  assign fifo_raddr = read_pointer[2:0];
  assign fifo_rptr_gray = read_pointer_gray;

  // Mode control
  // A change to bypass first lets the decoder finish the codeword it is being given,
  // because the decoder corrects a block only after the whole codeword has arrived.
  // Then the pipeline drains, the frame in flight is ended, the decoder is cleared and
  // the new mode starts with the next entry. A change to FEC needs no boundary, since
  // the decoder aligns itself on the parity headers.
  localparam logic [1:0] MODE_RUN = 2'd0;
  localparam logic [1:0] MODE_FINISH = 2'd1;
  localparam logic [1:0] MODE_DRAIN = 2'd2;

  logic       kill;
  logic       lock_drain;
  logic       feed;
  logic       fec_mode;
  logic       cfg_fec_q;
  logic [1:0] mode_state;
  logic       pipeline_empty;
  logic       drain_done;

  assign kill = flush || !rx_lock_core;
  assign feed = ((mode_state == MODE_RUN) || (mode_state == MODE_FINISH)) && rx_lock_core && !lock_drain;

  // First entry stage
  logic        entry_bypass;
  logic        entry_decode;
  logic        decoder_restart;
  logic        entry_restart;
  logic [1:0]  entry_header;
  logic [63:0] entry_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_bypass <= 1'b0;
      entry_decode <= 1'b0;
      decoder_restart <= 1'b0;
      entry_restart <= 1'b0;
      entry_header <= 2'b00;
      entry_payload <= '0;
    end else begin
      entry_bypass <= read_entry && !kill && feed && !fec_mode;
      entry_decode <= read_entry && !kill && feed && fec_mode && !fifo_rdata[66];
      decoder_restart <= read_entry && !kill && feed && fec_mode && fifo_rdata[66];
      if (read_entry) begin
        entry_restart <= fifo_rdata[66];
        entry_header <= fifo_rdata[65:64];
        entry_payload <= fifo_rdata[63:0];
      end
    end
  end

  // Decoder path
  // A restart mark in FEC mode means blocks were lost, so the decoder is cleared
  // instead of being given the marked block, and the frame in flight is ended.
  localparam int QUIET_WIDTH = $clog2(FEC_DELAY + 1);

  logic [QUIET_WIDTH-1:0] decoder_quiet;
  logic                   decoder_busy;
  logic                   kill_post;
  logic                   kill_return;
  logic                   kill_return_q;
  logic                   lock_drain_end;
  logic                   lock_falls;
  logic                   return_valid;
  logic [1:0]             return_header;
  logic [63:0]            return_payload;

  assign fec_in_valid = entry_decode;
  assign fec_in_header = entry_header;
  assign fec_in_payload = entry_payload;
  assign kill_return = flush || (!rx_lock_core && !lock_drain && !lock_falls) || lock_drain_end;
  assign kill_post = kill_return || decoder_restart;
  assign decoder_busy = entry_decode || (decoder_quiet != QUIET_WIDTH'(FEC_DELAY));

  always_ff @(posedge clk) begin
    if (rst)
      decoder_quiet <= QUIET_WIDTH'(FEC_DELAY);
    else if (entry_decode)
      decoder_quiet <= '0;
    else if (fec_clear)
      decoder_quiet <= QUIET_WIDTH'(FEC_DELAY);
    else if (decoder_quiet != QUIET_WIDTH'(FEC_DELAY))
      decoder_quiet <= decoder_quiet + QUIET_WIDTH'(1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      return_header <= 2'b00;
      return_payload <= '0;
    end else begin
      return_valid <= fec_out_valid && fec_mode && !kill_post;
      if (fec_out_valid) begin
        return_header <= fec_out_header;
        return_payload <= fec_out_payload;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kill_return_q <= 1'b1;
      fec_clear <= 1'b0;
    end else begin
      kill_return_q <= kill_return;
      fec_clear <= (kill_return && !kill_return_q) || decoder_restart || drain_done;
    end
  end

  // Bypass path
  // One stage here makes the decoder path exactly FEC_DELAY (16 quanta) longer than the
  // bypass path, which the timestamp correction in the sink relies on.
  logic        bypass_valid;
  logic        bypass_restart;
  logic [1:0]  bypass_header;
  logic [63:0] bypass_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_valid <= 1'b0;
      bypass_restart <= 1'b0;
      bypass_header <= 2'b00;
      bypass_payload <= '0;
    end else begin
      bypass_valid <= entry_bypass && !kill;
      if (entry_bypass) begin
        bypass_restart <= entry_restart;
        bypass_header <= entry_header;
        bypass_payload <= entry_payload;
      end
    end
  end

  // Descrambler
  logic        scrambled_valid;
  logic        scrambled_restart;
  logic [1:0]  scrambled_header;
  logic [63:0] scrambled_payload;
  logic        plain_valid;
  logic        plain_restart;
  logic [1:0]  plain_header;
  logic [63:0] plain_payload;

  assign scrambled_valid = fec_mode ? return_valid : bypass_valid;
  assign scrambled_restart = !fec_mode && bypass_restart;
  assign scrambled_header = fec_mode ? return_header : bypass_header;
  assign scrambled_payload = fec_mode ? return_payload : bypass_payload;

  onu_ds_descrambler u_descrambler (
    .clk        (clk),
    .rst        (rst),
    .clear      (kill_post),
    .in_valid   (scrambled_valid),
    .in_restart (scrambled_restart),
    .in_header  (scrambled_header),
    .in_payload (scrambled_payload),
    .out_valid  (plain_valid),
    .out_restart(plain_restart),
    .out_header (plain_header),
    .out_payload(plain_payload)
  );

  // Block classification
  logic        block_valid;
  logic        block_restart;
  logic [63:0] block_payload;
  logic        block_data;
  logic        block_start;
  logic        block_terminate;
  logic [2:0]  block_octets;
  logic        block_preamble_ok;
  logic [2:0]  block_link;
  logic        block_da_mpcp;
  logic        block_da_oam;
  logic        block_ether_mpcp;
  logic        block_ether_oam;

  onu_ds_classify u_classify (
    .clk            (clk),
    .rst            (rst),
    .clear          (kill_post),
    .in_valid       (plain_valid),
    .in_restart     (plain_restart),
    .in_header      (plain_header),
    .in_payload     (plain_payload),
    .cfg_mac_base   (cfg_mac_base),
    .llid_table     (llid_table),
    .out_valid      (block_valid),
    .out_restart    (block_restart),
    .out_payload    (block_payload),
    .out_data       (block_data),
    .out_start      (block_start),
    .out_terminate  (block_terminate),
    .out_octets     (block_octets),
    .out_preamble_ok(block_preamble_ok),
    .out_link       (block_link),
    .out_da_mpcp    (block_da_mpcp),
    .out_da_oam     (block_da_oam),
    .out_ether_mpcp (block_ether_mpcp),
    .out_ether_oam  (block_ether_oam)
  );

  // Codeword position as the decoder counts it
  // While the decoder is not aligned it delivers nothing, so any block is a boundary,
  // and the block after the one that aligns it is block 0. Aligned, it ends a codeword
  // every 31 blocks. fec_aligned has settled long before the next block is given.
  logic [4:0] codeword_block;
  logic       codeword_end;

  assign codeword_end = entry_decode && (!fec_aligned || (codeword_block == 5'd30));

  always_ff @(posedge clk) begin
    if (rst || fec_clear)
      codeword_block <= '0;
    else if (entry_decode)
      codeword_block <= codeword_end ? 5'd0 : codeword_block + 5'd1;
  end

  // Lock loss with FEC on
  // Whole codewords in the decoder still come back. The first block of the partial
  // codeword returns FEC_DELAY cycles after it went in, so we let returns through until a
  // few cycles before that, then end the frame in flight and clear the decoder. The last
  // data block of the codeword before it went in at least 20 cycles earlier.
  localparam int DRAIN_MARGIN = 4;

  logic [QUIET_WIDTH-1:0] codeword_age;
  logic [QUIET_WIDTH-1:0] drain_left;

  assign lock_falls = !rx_lock_core && !kill_return_q && !lock_drain && !flush && fec_mode;
  assign lock_drain_end = lock_drain && (drain_left == '0);

  always_ff @(posedge clk) begin
    if (rst || fec_clear)
      codeword_age <= QUIET_WIDTH'(FEC_DELAY);
    else if (entry_decode && fec_aligned && (codeword_block == 5'd0))
      codeword_age <= '0;
    else if (codeword_age != QUIET_WIDTH'(FEC_DELAY))
      codeword_age <= codeword_age + QUIET_WIDTH'(1);
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      lock_drain <= 1'b0;
      drain_left <= '0;
    end else if (lock_falls) begin
      lock_drain <= 1'b1;
      if (codeword_block == 5'd0)
        drain_left <= QUIET_WIDTH'(FEC_DELAY - DRAIN_MARGIN);
      else if (codeword_age >= QUIET_WIDTH'(FEC_DELAY - DRAIN_MARGIN))
        drain_left <= '0;
      else
        drain_left <= QUIET_WIDTH'(FEC_DELAY - DRAIN_MARGIN) - codeword_age;
    end else if (lock_drain_end) begin
      lock_drain <= 1'b0;
    end else if (lock_drain) begin
      drain_left <= drain_left - QUIET_WIDTH'(1);
    end
  end

  // Alignment loss
  // The decoder delivers a codeword without the parity pattern and loses alignment after
  // the fourth in a row. Nothing comes back after that codeword until it aligns again,
  // so we end the frame in flight where the next codeword would have begun.
  logic                   aligned_q;
  logic                   alignment_lost;
  logic                   align_wait;
  logic [QUIET_WIDTH-1:0] align_left;
  logic                   align_abort;

  assign alignment_lost = aligned_q && !fec_aligned && fec_mode && !fec_clear;
  assign align_abort = align_wait && (align_left == '0);

  always_ff @(posedge clk) begin
    if (rst || fec_clear)
      aligned_q <= 1'b0;
    else
      aligned_q <= fec_aligned;
  end

  always_ff @(posedge clk) begin
    if (rst || fec_clear) begin
      align_wait <= 1'b0;
      align_left <= '0;
    end else if (alignment_lost) begin
      align_wait <= 1'b1;
      align_left <= QUIET_WIDTH'(FEC_DELAY - DRAIN_MARGIN);
    end else if (align_abort) begin
      align_wait <= 1'b0;
    end else if (align_wait) begin
      align_left <= align_left - QUIET_WIDTH'(1);
    end
  end

  // Mode change sequence
  assign pipeline_empty = !entry_bypass && !bypass_valid && !entry_decode && !decoder_busy && !return_valid && !plain_valid && !block_valid;
  assign drain_done = (mode_state == MODE_DRAIN) && pipeline_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_fec_q <= 1'b0;
      fec_mode <= 1'b0;
      mode_state <= MODE_RUN;
    end else begin
      cfg_fec_q <= cfg_fec_enable;
      case (mode_state)
        MODE_RUN: begin
          if (cfg_fec_q != fec_mode)
            mode_state <= fec_mode ? MODE_FINISH : MODE_DRAIN;
        end
        MODE_FINISH: begin
          if (codeword_end || kill)
            mode_state <= MODE_DRAIN;
        end
        default: begin
          if (pipeline_empty) begin
            fec_mode <= cfg_fec_q;
            mode_state <= MODE_RUN;
          end
        end
      endcase
    end
  end

  // Frames and words
  logic        word_valid;
  logic [15:0] word_data;
  logic        word_first;
  logic        word_last;
  logic        word_odd;
  logic        word_error;
  logic        word_cut;
  logic [2:0]  word_link;
  logic        word_mpcp;
  logic        word_oam;
  logic        word_confirmed;
  logic        ev_preamble_drop;
  logic [1:0]  ev_crc_errors;
  logic        frame_busy;

  // Frame end request
  // The request reaches the frame state one cycle late. That is harmless, because the
  // same condition clears the stages between the crossing and the frame state.
  logic abort_request;

  always_ff @(posedge clk) begin
    if (rst)
      abort_request <= 1'b0;
    else
      abort_request <= kill_post || drain_done || align_abort;
  end

  onu_ds_frame u_frame (
    .clk             (clk),
    .rst             (rst),
    .abort           (abort_request),
    .in_valid        (block_valid),
    .in_restart      (block_restart),
    .in_payload      (block_payload),
    .in_data         (block_data),
    .in_start        (block_start),
    .in_terminate    (block_terminate),
    .in_octets       (block_octets),
    .in_preamble_ok  (block_preamble_ok),
    .in_link         (block_link),
    .in_da_mpcp      (block_da_mpcp),
    .in_da_oam       (block_da_oam),
    .in_ether_mpcp   (block_ether_mpcp),
    .in_ether_oam    (block_ether_oam),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_odd        (word_odd),
    .word_error      (word_error),
    .word_cut        (word_cut),
    .word_link       (word_link),
    .word_mpcp       (word_mpcp),
    .word_oam        (word_oam),
    .word_confirmed  (word_confirmed),
    .ev_preamble_drop(ev_preamble_drop),
    .ev_crc_errors   (ev_crc_errors),
    .busy            (frame_busy)
  );

  // UNI output
  logic ev_frame_done;
  logic ev_cut;
  logic ev_overflow;
  logic elastic_busy;

  onu_ds_elastic u_elastic (
    .clk          (clk),
    .rst          (rst),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_first   (word_first),
    .word_last    (word_last),
    .word_odd     (word_odd),
    .word_error   (word_error),
    .word_cut     (word_cut),
    .word_link    (word_link),
    .uni_ds_data  (uni_ds_data),
    .uni_ds_valid (uni_ds_valid),
    .uni_ds_first (uni_ds_first),
    .uni_ds_last  (uni_ds_last),
    .uni_ds_odd   (uni_ds_odd),
    .uni_ds_error (uni_ds_error),
    .uni_ds_link  (uni_ds_link),
    .uni_ds_ready (uni_ds_ready),
    .ev_frame_done(ev_frame_done),
    .ev_cut       (ev_cut),
    .ev_overflow  (ev_overflow),
    .busy         (elastic_busy)
  );

  // MPCP and OAM sinks
  logic        oam_write;
  logic [5:0]  oam_write_index;
  logic [15:0] oam_write_data;
  logic        oam_commit;
  logic [7:0]  oam_commit_length;
  logic        ev_mpcp_taken;
  logic        ev_oam_dropped;
  logic        sink_busy;

  onu_ds_sink u_sink (
    .clk              (clk),
    .rst              (rst),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_first       (word_first),
    .word_last        (word_last),
    .word_odd         (word_odd),
    .word_error       (word_error),
    .word_link        (word_link),
    .word_mpcp        (word_mpcp),
    .word_oam         (word_oam),
    .word_confirmed   (word_confirmed),
    .fec_mode         (fec_mode),
    .mpcp_rx_valid    (mpcp_rx_valid),
    .mpcp_rx_data     (mpcp_rx_data),
    .mpcp_rx_first    (mpcp_rx_first),
    .mpcp_rx_last     (mpcp_rx_last),
    .mpcp_rx_ok       (mpcp_rx_ok),
    .mpcp_rx_odd      (mpcp_rx_odd),
    .mpcp_rx_link     (mpcp_rx_link),
    .oam_full         (oam_rx_full),
    .oam_write        (oam_write),
    .oam_write_index  (oam_write_index),
    .oam_write_data   (oam_write_data),
    .oam_commit       (oam_commit),
    .oam_commit_length(oam_commit_length),
    .ev_mpcp_taken    (ev_mpcp_taken),
    .ev_oam_dropped   (ev_oam_dropped),
    .busy             (sink_busy)
  );

  onu_ds_oam_mailbox u_oam_mailbox (
    .clk          (clk),
    .rst          (rst),
    .write        (oam_write),
    .write_index  (oam_write_index),
    .write_data   (oam_write_data),
    .commit       (oam_commit),
    .commit_length(oam_commit_length),
    .release_frame(oam_rx_release),
    .rd_addr      (oam_rx_rd_addr),
    .rd_data      (oam_rx_rd_data),
    .full         (oam_rx_full),
    .length       (oam_rx_length)
  );

  // Decoder results
  logic       codeword_bad;
  logic [4:0] codeword_fixed;

  always_ff @(posedge clk) begin
    if (rst) begin
      codeword_bad <= 1'b0;
      codeword_fixed <= '0;
      ev_oam_rx <= 1'b0;
    end else begin
      codeword_bad <= fec_cw_done && fec_cw_uncorrectable;
      codeword_fixed <= (fec_cw_done && !fec_cw_uncorrectable) ? fec_cw_corrected : 5'd0;
      ev_oam_rx <= oam_commit;
    end
  end

  assign ev_fec_uncorrectable = codeword_bad;

  // Counters
  // Each counter is a low octet and a high part. The high part loads its increment,
  // which was registered in the cycle before, so an event reaches only the octet carry
  // and a select. Two carries are at least eight cycles apart, because no step is larger
  // than 31, so the registered increment is always that of the current high part.
  logic [31:0] ds_count [8];
  logic [31:0] fec_count [2];
  logic [23:0] ds_count_high_next [8];
  logic [23:0] fec_count_high_next [2];
  logic [4:0]  ds_step [8];
  logic [4:0]  fec_step [2];
  logic [8:0]  ds_low_sum [8];
  logic [8:0]  fec_low_sum [2];

  always_comb begin
    ds_step[0] = 5'(ev_frame_done);
    ds_step[1] = 5'(ev_crc_errors);
    ds_step[2] = 5'(ev_preamble_drop);
    ds_step[3] = 5'(ev_mpcp_taken);
    ds_step[4] = 5'(ev_oam_rx);
    ds_step[5] = 5'(ev_cut);
    ds_step[6] = 5'(ev_overflow);
    ds_step[7] = 5'(ev_oam_dropped);
    fec_step[0] = codeword_fixed;
    fec_step[1] = 5'(codeword_bad);
    for (int index = 0; index < 8; index++)
      ds_low_sum[index] = {1'b0, ds_count[index][7:0]} + {4'd0, ds_step[index]};
    for (int index = 0; index < 2; index++)
      fec_low_sum[index] = {1'b0, fec_count[index][7:0]} + {4'd0, fec_step[index]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < 8; index++) begin
        ds_count[index] <= '0;
        ds_count_high_next[index] <= 24'd1;
      end
      for (int index = 0; index < 2; index++) begin
        fec_count[index] <= '0;
        fec_count_high_next[index] <= 24'd1;
      end
    end else begin
      for (int index = 0; index < 8; index++) begin
        ds_count[index][7:0] <= ds_low_sum[index][7:0];
        if (ds_low_sum[index][8])
          ds_count[index][31:8] <= ds_count_high_next[index];
        ds_count_high_next[index] <= ds_count[index][31:8] + 24'd1;
      end
      for (int index = 0; index < 2; index++) begin
        fec_count[index][7:0] <= fec_low_sum[index][7:0];
        if (fec_low_sum[index][8])
          fec_count[index][31:8] <= fec_count_high_next[index];
        fec_count_high_next[index] <= fec_count[index][31:8] + 24'd1;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++)
      ds_counters[32*index +: 32] = ds_count[index];
    fec_counters[31:0] = fec_count[0];
    fec_counters[63:32] = fec_count[1];
  end

  // Activity for the region clock gate
  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else
      busy <= entry_visible || entry_bypass || bypass_valid || lock_drain || align_wait || decoder_restart || decoder_busy || return_valid || plain_valid || block_valid || frame_busy || elastic_busy || sink_busy || (mode_state != MODE_RUN) || (cfg_fec_q != fec_mode) || fec_clear || ev_oam_rx || codeword_bad || (codeword_fixed != 5'd0);
  end

endmodule
