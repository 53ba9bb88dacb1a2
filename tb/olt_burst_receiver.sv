// OLT receiver: collects each burst on sd_tx_data and decodes it
module olt_burst_receiver
  import onu_tb_pkg::*;
(
  input logic        clk_tx,
  input logic [31:0] sd_tx_data,
  input logic        sd_tx_burst_en,
  input logic        gigabit,
  input longint      tx_period_fs
);

  timeunit 1fs;
  timeprecision 1fs;

  line_burst bursts[$];
  bit line_active;
  bit unknown_seen;
  bit burst_bits[$];
  longint burst_rise_fs;

  decode_entry_t decode_table[1024];

  initial begin
    build_8b10b_table(decode_table);
    line_active = 1'b0;
    unknown_seen = 1'b0;
    burst_rise_fs = 0;
  end

  // Burst capture
  always @(posedge clk_tx) begin
    line_burst burst;
    if (sd_tx_burst_en === 1'b1) begin
      if (!line_active) begin
        burst_bits.delete();
        burst_rise_fs = $time;
        unknown_seen = 1'b0;
      end
      line_active = 1'b1;
      if ($isunknown(sd_tx_data)) begin
        unknown_seen = 1'b1;
      end
      for (int i = 0; i < 32; i++) begin
        burst_bits.push_back(sd_tx_data[i] === 1'b1);
      end
    end else if (line_active) begin
      line_active = 1'b0;
      if (gigabit) begin
        burst = decode_1g();
      end else begin
        burst = decode_10g();
      end
      burst.fall_fs = $time;
      if (unknown_seen) begin
        burst.problems.push_back("sd_tx_data has unknown bits inside the burst");
      end
      bursts.push_back(burst);
    end
  end

  function automatic logic [65:0] block_at(int position);
    logic [65:0] block;
    for (int i = 0; i < 66; i++) begin
      block[i] = burst_bits[position + i];
    end
    return block;
  endfunction

  function automatic logic [1:0] header_of(logic [65:0] block);
    return block[1:0];
  endfunction

  function automatic logic [63:0] payload_of(logic [65:0] block);
    return block[65:2];
  endfunction

  function automatic bit is_pattern(logic [65:0] block, logic [63:0] pattern);
    return header_of(block) == HEADER_CONTROL && payload_of(block) == pattern;
  endfunction

  // 10G burst: sync blocks, delimiter, codewords, end delimiter
  function automatic line_burst decode_10g();
    line_burst burst;
    logic [65:0] block;
    logic [65:0] codeword_blocks[31];
    byte unsigned codeword[248];
    logic [57:0] history;
    int position;
    int index;
    int length;
    int frame_state;
    line_frame frame;
    int idle_needed;
    int cut;

    burst = new();
    burst.gigabit = 1'b0;
    burst.rise_fs = burst_rise_fs;
    burst.bits = burst_bits;
    length = burst_bits.size();
    burst.words = length / 32;

    // First synchronization block, or the burst delimiter for SYNC_LENGTH 0, at bit 0 of the
    // first word
    for (int offset = 0; offset < 32 && burst.offset < 0; offset++) begin
      if (offset + 66 <= length && (is_pattern(block_at(offset), SYNC_PAYLOAD)
                                    || is_pattern(block_at(offset), BURST_DELIMITER))) begin
        burst.offset = offset;
      end
    end
    if (burst.offset < 0) begin
      burst.problems.push_back("neither a synchronization block nor the burst delimiter starts in the first word");
      return burst;
    end
    if (burst.offset != 0) begin
      burst.problems.push_back($sformatf("the burst starts at bit %0d of its first word",
                                         burst.offset));
    end
    burst.first_bit_fs = burst.rise_fs + longint'(burst.offset) * tx_period_fs / 32;

    position = burst.offset;
    index = 0;
    while (position + 66 <= length && is_pattern(block_at(position), SYNC_PAYLOAD)) begin
      burst.sync_groups++;
      position += 66;
      index++;
    end
    if (position + 66 > length || !is_pattern(block_at(position), BURST_DELIMITER)) begin
      burst.problems.push_back($sformatf("no burst delimiter after %0d synchronization blocks",
                                         burst.sync_groups));
      return burst;
    end
    burst.delimiter_seen = 1'b1;
    position += 66;
    index++;

    // Codewords, each checked and then descrambled
    history = '1;
    frame_state = 0;
    idle_needed = 0;
    frame = null;
    while (1) begin
      if (position + 66 > length) begin
        burst.problems.push_back("burst ended without an end delimiter");
        break;
      end
      block = block_at(position);
      if (is_pattern(block, END_DELIMITER)) begin
        burst.end_seen = 1'b1;
        position += 66;
        break;
      end
      cut = -1;
      for (int b = 0; b < 31 && cut < 0 && position + 66 * (b + 1) <= length; b++) begin
        codeword_blocks[b] = block_at(position + 66 * b);
        if (is_pattern(codeword_blocks[b], END_DELIMITER)) begin
          cut = b;
        end
      end
      if (cut < 0 && position + 31 * 66 > length) begin
        burst.problems.push_back("burst ended inside a codeword");
        break;
      end

      // An end delimiter inside a codeword cuts the burst there; the blocks before it are
      // still parsed, so that the frame it cuts is reported
      if (cut >= 0) begin
        burst.problems.push_back($sformatf("the end delimiter comes after %0d of the 31 blocks of codeword %0d, expected a whole codeword with its parity",
                                           cut, burst.codewords));
        burst.end_seen = 1'b1;
        parse_blocks(burst, codeword_blocks, cut < 27 ? cut : 27, index, history, frame_state,
                     idle_needed, frame);
        position += 66 * (cut + 1);
        break;
      end
      burst.codewords++;
      for (int b = 0; b < 27; b++) begin
        if (header_of(codeword_blocks[b]) != HEADER_DATA
            && header_of(codeword_blocks[b]) != HEADER_CONTROL) begin
          burst.problems.push_back($sformatf("codeword %0d block %0d has sync header %b",
                                             burst.codewords - 1, b,
                                             header_of(codeword_blocks[b])));
        end
      end
      if (header_of(codeword_blocks[27]) != 2'b00 || header_of(codeword_blocks[28]) != 2'b11
          || header_of(codeword_blocks[29]) != 2'b11 || header_of(codeword_blocks[30]) != 2'b00) begin
        burst.problems.push_back($sformatf("codeword %0d parity headers are not 00 11 11 00",
                                           burst.codewords - 1));
      end
      for (int b = 0; b < 31; b++) begin
        for (int k = 0; k < 8; k++) begin
          codeword[8 * b + k] = payload_octet(payload_of(codeword_blocks[b]), k);
        end
      end
      if (rs_bad_syndromes(codeword) != 0) begin
        burst.bad_codewords++;
        burst.problems.push_back($sformatf("codeword %0d fails the RS syndrome check",
                                           burst.codewords - 1));
      end

      parse_blocks(burst, codeword_blocks, 27, index, history, frame_state, idle_needed, frame);
      position += 31 * 66;
      index += 31;
    end

    if (frame_state == 1) begin
      frame.problem = $sformatf("the burst ends after %0d octets of the frame, before its terminate block",
                                frame.octets.size());
      burst.frames.push_back(frame);
    end
    burst.trailing_bits = length - position;
    if (burst.end_seen) begin
      check_tail(burst, position);
    end
    return burst;
  endfunction

  // Descramble and parse the first count data blocks of a codeword
  function automatic void parse_blocks(line_burst burst, const ref logic [65:0] codeword_blocks[31],
                                       input int blocks, input int index, ref logic [57:0] history,
                                       ref int frame_state, ref int idle_needed, ref line_frame frame);
    for (int b = 0; b < blocks; b++) begin
      logic [63:0] scrambled;
      logic [63:0] plain;
      byte unsigned block_type;
      int count;
      scrambled = payload_of(codeword_blocks[b]);
      for (int i = 0; i < 64; i++) begin
        plain[i] = scrambled[i] ^ history[38] ^ history[57];
        history = {history[56:0], scrambled[i]};
      end
      block_type = payload_octet(plain, 0);

      if (header_of(codeword_blocks[b]) == HEADER_DATA) begin
        if (frame_state == 1) begin
          for (int k = 0; k < 8; k++) begin
            frame.octets.push_back(payload_octet(plain, k));
          end
        end else begin
          burst.problems.push_back($sformatf("data block outside a frame at block %0d",
                                             index + b));
        end
      end else if (block_type == TYPE_START) begin
        if (frame_state == 1) begin
          frame.problem = "start block inside a frame";
          burst.frames.push_back(frame);
        end
        if (idle_needed != 0) begin
          burst.problems.push_back($sformatf("no idle block before the start at block %0d",
                                             index + b));
        end
        frame = new();
        frame.position = index + b;
        frame.start_fs = burst.first_bit_fs
                         + longint'(66 * frame.position) * tx_period_fs / 32;
        frame.llid = {payload_octet(plain, 5), payload_octet(plain, 6)};
        frame.preamble_ok = payload_octet(plain, 1) == 8'h55
                            && payload_octet(plain, 2) == 8'hD5
                            && payload_octet(plain, 3) == 8'h55
                            && payload_octet(plain, 4) == 8'h55
                            && payload_octet(plain, 7)
                               == crc8_preamble(8'hD5, 8'h55, 8'h55,
                                                payload_octet(plain, 5),
                                                payload_octet(plain, 6));
        frame_state = 1;
        idle_needed = 0;
      end else if (terminate_octets(block_type) >= 0) begin
        count = terminate_octets(block_type);
        if (frame_state == 1) begin
          for (int k = 1; k <= count; k++) begin
            frame.octets.push_back(payload_octet(plain, k));
          end
          finish_frame(frame);
          burst.frames.push_back(frame);
          frame = null;
          frame_state = 0;
          idle_needed = 1;
        end else begin
          burst.problems.push_back($sformatf("terminate block outside a frame at block %0d",
                                             index + b));
        end
      end else if (block_type == TYPE_IDLE && plain[63:8] == '0) begin
        if (frame_state == 1) begin
          frame.problem = "frame ended by an idle block";
          burst.frames.push_back(frame);
          frame = null;
          frame_state = 0;
        end
        idle_needed = 0;
      end else begin
        burst.problems.push_back($sformatf("unexpected control block %h at block %0d",
                                           plain, index + b));
        if (frame_state == 1) begin
          frame.problem = "frame ended by a control block";
          burst.frames.push_back(frame);
          frame = null;
          frame_state = 0;
        end
      end
    end
  endfunction

  // The word with the last bit of the burst is the last one, and its other bits are 0
  function automatic void check_tail(line_burst burst, int position);
    if (burst.trailing_bits >= 32) begin
      burst.problems.push_back($sformatf("sd_tx_burst_en stays high %0d bits after the burst",
                                         burst.trailing_bits));
      return;
    end
    for (int i = position; i < burst_bits.size(); i++) begin
      if (burst_bits[i]) begin
        burst.problems.push_back("bits after the end of the burst are not 0");
        return;
      end
    end
  endfunction

  function automatic void finish_frame(line_frame frame);
    int size;
    bit [31:0] expected;
    size = frame.octets.size();
    if (size < 64) begin
      frame.problem = $sformatf("frame of %0d octets", size);
      frame.fcs_ok = 1'b0;
      return;
    end
    expected = crc32(frame.octets, 0, size - 4);
    frame.fcs_ok = {frame.octets[size - 1], frame.octets[size - 2],
                    frame.octets[size - 3], frame.octets[size - 4]} == expected;
  endfunction

  // 1G burst: idle groups, frames from /S/ to /T/ with /R/ and idles between, /T/ and /R/ at the end
  function automatic line_burst decode_1g();
    line_burst burst;
    logic [9:0] code;
    decode_entry_t entry;
    logic [8:0] symbols[$];
    bit disparity;
    int position;
    int length;
    int codes;
    int state;
    int end_run;
    int preamble_count;
    int frame_end;
    byte unsigned preamble[7];
    line_frame frame;

    burst = new();
    burst.gigabit = 1'b1;
    burst.rise_fs = burst_rise_fs;
    burst.bits = burst_bits;
    length = burst_bits.size();
    burst.words = length / 32;

    // Comma of the first idle group, at a negative disparity
    for (int offset = 0; offset < 32 && burst.offset < 0; offset++) begin
      if (offset + 10 <= length) begin
        for (int i = 0; i < 10; i++) begin
          code[i] = burst_bits[offset + i];
        end
        if (decode_table[code][9] && decode_table[code][8:0] == K28_5) begin
          burst.offset = offset;
        end
      end
    end
    if (burst.offset < 0) begin
      burst.problems.push_back("no K28.5 starts in the first word");
      return burst;
    end
    if (burst.offset != 0) begin
      burst.problems.push_back($sformatf("the burst starts at bit %0d of its first word",
                                         burst.offset));
    end
    burst.first_bit_fs = burst.rise_fs + longint'(burst.offset) * tx_period_fs / 32;

    // Codes with the running disparity, up to /T/ and the /R/ that fill the last group of four
    disparity = 1'b0;
    position = burst.offset;
    codes = 0;
    end_run = -1;
    while (position + 10 <= length) begin
      for (int i = 0; i < 10; i++) begin
        code[i] = burst_bits[position + i];
      end
      entry = decode_table[code];
      if (!entry[9 + disparity]) begin
        burst.problems.push_back($sformatf("code %0d (%b) is not valid at %0s running disparity",
                                           codes, code, disparity ? "+" : "-"));
        break;
      end
      symbols.push_back(entry[8:0]);
      if (ones({code}, 10) > 5) begin
        disparity = 1'b1;
      end else if (ones({code}, 10) < 5) begin
        disparity = 1'b0;
      end
      position += 10;
      codes++;
      if (entry[8:0] == K29_7) begin
        end_run = 0;
      end else if (entry[8:0] == K23_7 && end_run >= 0) begin
        end_run++;
      end else begin
        end_run = -1;
      end
      if (end_run >= 3 && codes % 4 == 0) begin
        burst.end_seen = 1'b1;
        break;
      end
    end
    burst.trailing_bits = length - position;

    // Synchronization groups
    position = 0;
    while (position + 4 <= symbols.size() && symbols[position] == K28_5
           && symbols[position + 1] == D16_2 && symbols[position + 2] == K28_5
           && symbols[position + 3] == D16_2) begin
      burst.sync_groups++;
      position += 4;
    end
    burst.delimiter_seen = 1'b1;

    // Frames and idles
    state = 0;
    frame = null;
    frame_end = -1;
    preamble_count = 0;
    while (position < symbols.size()) begin
      case (state)
        0: begin
          if (symbols[position] == K27_7) begin
            if (position % 4 != 0) begin
              burst.problems.push_back($sformatf("/S/ at code %0d, not a multiple of four",
                                                 position));
            end
            if (frame_end >= 0 && position - frame_end < 12) begin
              burst.problems.push_back($sformatf("only %0d codes between frames at code %0d",
                                                 position - frame_end, position));
            end
            frame = new();
            frame.position = position;
            frame.start_fs = burst.first_bit_fs + longint'(10 * position) * tx_period_fs / 32;
            preamble_count = 0;
            state = 1;
            position++;
          end else if (symbols[position] == K28_5 && position + 1 < symbols.size()
                       && !symbols[position + 1][8]) begin
            position += 2;
          end else if (symbols[position] == K23_7 && frame_end >= 0) begin
            position++;
          end else if (symbols[position] == K29_7 && burst.end_seen
                       && position + 4 <= symbols.size()) begin
            position = symbols.size();
          end else begin
            burst.problems.push_back($sformatf("unexpected code %h at code %0d between frames",
                                               symbols[position], position));
            position++;
          end
        end
        1: begin
          if (symbols[position][8]) begin
            frame.problem = $sformatf("control code %h inside the preamble", symbols[position]);
            burst.frames.push_back(frame);
            state = 0;
          end else begin
            preamble[preamble_count] = symbols[position][7:0];
            preamble_count++;
            position++;
            if (preamble_count == 7) begin
              frame.llid = {preamble[4], preamble[5]};
              frame.preamble_ok = preamble[0] == 8'h55 && preamble[1] == 8'hD5
                                  && preamble[2] == 8'h55 && preamble[3] == 8'h55
                                  && preamble[6] == crc8_preamble(8'hD5, 8'h55, 8'h55,
                                                                  preamble[4], preamble[5]);
              state = 2;
            end
          end
        end
        default: begin
          if (!symbols[position][8]) begin
            frame.octets.push_back(symbols[position][7:0]);
            position++;
          end else if (symbols[position] == K29_7 && position + 1 < symbols.size()
                       && symbols[position + 1] == K23_7) begin
            finish_frame(frame);
            burst.frames.push_back(frame);
            frame = null;
            state = 0;
            frame_end = position;
            position += 2;
          end else begin
            frame.problem = $sformatf("frame ended by code %h", symbols[position]);
            burst.frames.push_back(frame);
            frame = null;
            state = 0;
          end
        end
      endcase
    end
    if (state != 0) begin
      frame.problem = "frame not terminated before the end of the burst";
      burst.frames.push_back(frame);
    end
    if (!burst.end_seen) begin
      burst.problems.push_back("burst does not end with /T/ and /R/ to a group of four codes");
    end else begin
      check_tail(burst, length - burst.trailing_bits);
    end
    return burst;
  endfunction

endmodule
