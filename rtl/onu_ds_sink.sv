// MPCP and OAM copies of candidate frames. MPCP words go out on mpcp_rx two cycles
// after they arrive, FCS included, with the verdict on the last word. OAM words pass two
// holding registers, so the last two words, which hold the FCS, are known when they
// arrive and are dropped; they are written into the mailbox while it is free and
// committed when the frame is good and fits.
module onu_ds_sink (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [15:0] word_data,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        word_odd,
  input  logic        word_error,
  input  logic [2:0]  word_link,
  input  logic        word_mpcp,
  input  logic        word_oam,
  input  logic        word_confirmed,
  input  logic        fec_mode,
  output logic        mpcp_rx_valid,
  output logic [15:0] mpcp_rx_data,
  output logic        mpcp_rx_first,
  output logic        mpcp_rx_last,
  output logic        mpcp_rx_ok,
  output logic        mpcp_rx_odd,
  output logic [2:0]  mpcp_rx_link,
  input  logic        oam_full,
  output logic        oam_write,
  output logic [5:0]  oam_write_index,
  output logic [15:0] oam_write_data,
  output logic        oam_commit,
  output logic [7:0]  oam_commit_length,
  output logic        ev_mpcp_taken,
  output logic        ev_oam_dropped,
  output logic        busy
);

  localparam int OAM_MAX_WORDS = 64;

  // Holding registers, older first
  logic        take;
  logic        older_valid;
  logic [15:0] older_data;
  logic        newer_valid;
  logic [15:0] newer_data;
  logic        emit;
  logic [15:0] emit_data;
  logic        good_end;

  assign take = word_valid && (word_mpcp || word_oam);
  assign emit = take && !word_first && older_valid;
  assign good_end = word_last && !word_error && word_confirmed;

  // An odd frame ends with one FCS octet in the low half of the last payload word.
  assign emit_data = (word_last && word_odd) ? {older_data[15:8], 8'h00} : older_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      older_valid <= 1'b0;
      older_data <= '0;
      newer_valid <= 1'b0;
      newer_data <= '0;
    end else if (take) begin
      if (word_last) begin
        older_valid <= 1'b0;
        newer_valid <= 1'b0;
      end else begin
        older_valid <= newer_valid && !word_first;
        older_data <= newer_data;
        newer_valid <= 1'b1;
        newer_data <= word_data;
      end
    end
  end

  // MPCP stream
  // Words leave at a fixed delay after they arrive, so the timestamp (words 8 and 9) is
  // taken at a fixed delay after its block crossed. The decoder path is exactly 16 quanta
  // longer than the bypass path, and we add those 16 quanta to the timestamp here. Word 8
  // waits in the holding stage for the carry out of word 9, which always follows it in
  // the next cycle because both come from one block.
  logic        mpcp_take;
  logic [5:0]  mpcp_index;
  logic [5:0]  mpcp_next_index;
  logic        hold_valid;
  logic [15:0] hold_data;
  logic        hold_first;
  logic        hold_last;
  logic        hold_ok;
  logic        hold_odd;
  logic [2:0]  hold_link;
  logic [5:0]  hold_index;
  logic        stamp_carry;
  logic [15:0] stamp_data;

  assign mpcp_take = take && word_mpcp;
  assign mpcp_index = word_first ? 6'd0 : mpcp_next_index;

  always_ff @(posedge clk) begin
    if (rst)
      mpcp_next_index <= '0;
    else if (mpcp_take && (mpcp_index != 6'd63))
      mpcp_next_index <= mpcp_index + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_data <= '0;
      hold_first <= 1'b0;
      hold_last <= 1'b0;
      hold_ok <= 1'b0;
      hold_odd <= 1'b0;
      hold_link <= 3'd0;
      hold_index <= '0;
    end else begin
      hold_valid <= mpcp_take;
      if (mpcp_take) begin
        hold_data <= word_data;
        hold_first <= word_first;
        hold_last <= word_last;
        hold_ok <= good_end;
        hold_odd <= word_last && word_odd;
        hold_link <= word_link;
        hold_index <= mpcp_index;
      end
    end
  end

  assign stamp_carry = fec_mode && (word_data[15:4] == 12'hFFF);

  always_comb begin
    stamp_data = hold_data;
    if (fec_mode && (hold_index == 6'd8))
      stamp_data = hold_data + 16'(stamp_carry);
    if (fec_mode && (hold_index == 6'd9))
      stamp_data = hold_data + 16'd16;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mpcp_rx_valid <= 1'b0;
      mpcp_rx_data <= '0;
      mpcp_rx_first <= 1'b0;
      mpcp_rx_last <= 1'b0;
      mpcp_rx_ok <= 1'b0;
      mpcp_rx_odd <= 1'b0;
      mpcp_rx_link <= 3'd0;
    end else begin
      mpcp_rx_valid <= hold_valid;
      if (hold_valid) begin
        mpcp_rx_data <= stamp_data;
        mpcp_rx_first <= hold_first;
        mpcp_rx_last <= hold_last;
        mpcp_rx_ok <= hold_ok;
        mpcp_rx_odd <= hold_odd;
        mpcp_rx_link <= hold_link;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && hold_valid && !hold_last && (hold_index == 6'd8))
      assert (mpcp_take && (mpcp_index == 6'd9));
  end

  // OAM mailbox writes
  // The mailbox is claimed with the first word only when it is free, so a full
  // mailbox keeps its frame until it is released.
  logic       oam_claimed;
  logic [6:0] oam_words;
  logic [6:0] oam_total;
  logic       oam_fits;

  assign oam_total = oam_words + 7'(emit);
  assign oam_fits = (oam_total <= 7'(OAM_MAX_WORDS));

  always_ff @(posedge clk) begin
    if (rst) begin
      oam_claimed <= 1'b0;
      oam_words <= '0;
    end else if (take && word_oam) begin
      if (word_first) begin
        oam_claimed <= !oam_full;
        oam_words <= '0;
      end else if (emit && (oam_words != 7'(OAM_MAX_WORDS + 1))) begin
        oam_words <= oam_words + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oam_write <= 1'b0;
      oam_write_index <= '0;
      oam_write_data <= '0;
      oam_commit <= 1'b0;
      oam_commit_length <= '0;
    end else begin
      oam_write <= emit && word_oam && oam_claimed && (oam_words < 7'(OAM_MAX_WORDS));
      oam_commit <= take && word_oam && good_end && oam_claimed && oam_fits;
      if (emit && word_oam) begin
        oam_write_index <= oam_words[5:0];
        oam_write_data <= emit_data;
      end
      if (take && word_oam && word_last)
        oam_commit_length <= 8'({oam_total, 1'b0} - 8'(word_odd));
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_mpcp_taken <= 1'b0;
      ev_oam_dropped <= 1'b0;
    end else begin
      ev_mpcp_taken <= emit && word_mpcp && good_end;
      ev_oam_dropped <= take && word_oam && good_end && !(oam_claimed && oam_fits);
    end
  end

  assign busy = older_valid || newer_valid || hold_valid || mpcp_rx_valid || oam_write || oam_commit || ev_mpcp_taken || ev_oam_dropped;

endmodule
