// Unit test of onu_ds_mac: crossing, bypass and FEC paths, steering, sinks and errors
`timescale 1ps / 1ps

module onu_ds_mac_tb;
  import onu_pkg::*;

  localparam int FEC_DELAY = 272;
  localparam int BYPASS_LATENCY = 7;
  localparam int FEC_LATENCY = FEC_DELAY + 7;

  localparam logic [47:0] MAC_BASE = 48'h02_11_22_33_44_50;
  localparam logic [47:0] MAC_CONTROL = 48'h01_80_C2_00_00_01;
  localparam logic [47:0] SLOW_PROTOCOLS = 48'h01_80_C2_00_00_02;
  localparam logic [47:0] OTHER_HOST = 48'h00_0A_0B_0C_0D_0E;

  // Expected outcome on the UNI
  localparam int UNI_WHOLE = 0;
  localparam int UNI_CUT = 1;
  localparam int UNI_ENDED = 2;
  localparam int UNI_NONE = 3;

  // Clocks
  logic clk;
  logic clk_rx;

  initial begin
    clk = 1'b0;
    forever begin
      #470 clk = 1'b1;
      #471 clk = 1'b0;
    end
  end

  initial begin
    clk_rx = 1'b0;
    forever begin
      #1551 clk_rx = 1'b1;
      #1552 clk_rx = 1'b0;
    end
  end

  // Region clock, stopped by the bench to model a sleeping region
  logic gate_on = 1'b1;
  logic gated_clk;

  assign gated_clk = clk && gate_on;

  // Ports
  logic        rst;
  logic        flush;
  logic        rx_lock_core;
  logic [3:0]  fifo_wptr_gray;
  logic [3:0]  fifo_rptr_gray;
  logic [2:0]  fifo_raddr;
  logic [RXF_WIDTH-1:0] fifo_rdata;
  logic        cfg_fec_enable;
  logic [LLID_ENTRIES*LLID_ENTRY_WIDTH-1:0] llid_table;
  logic        fec_clear;
  logic        fec_in_valid;
  logic [1:0]  fec_in_header;
  logic [63:0] fec_in_payload;
  logic        fec_out_valid;
  logic        fec_aligned;
  logic [1:0]  fec_out_header;
  logic [63:0] fec_out_payload;
  logic        fec_cw_done;
  logic        fec_cw_uncorrectable;
  logic [4:0]  fec_cw_corrected;
  logic [15:0] uni_ds_data;
  logic        uni_ds_valid;
  logic        uni_ds_first;
  logic        uni_ds_last;
  logic        uni_ds_odd;
  logic        uni_ds_error;
  logic [2:0]  uni_ds_link;
  logic        uni_ds_ready;
  logic        mpcp_rx_valid;
  logic [15:0] mpcp_rx_data;
  logic        mpcp_rx_first;
  logic        mpcp_rx_last;
  logic        mpcp_rx_ok;
  logic        mpcp_rx_odd;
  logic [2:0]  mpcp_rx_link;
  logic [4:0]  oam_rx_rd_addr;
  logic [31:0] oam_rx_rd_data;
  logic        oam_rx_full;
  logic [7:0]  oam_rx_length;
  logic        oam_rx_release;
  logic        busy;
  logic [8*32-1:0] ds_counters;
  logic [2*32-1:0] fec_counters;
  logic        ev_oam_rx;
  logic        ev_fec_uncorrectable;

  onu_ds_mac #(
    .FEC_DELAY(FEC_DELAY)
  ) dut (
    .clk                 (gated_clk),
    .rst                 (rst),
    .flush               (flush),
    .rx_lock_core        (rx_lock_core),
    .fifo_wptr_gray      (fifo_wptr_gray),
    .fifo_rptr_gray      (fifo_rptr_gray),
    .fifo_raddr          (fifo_raddr),
    .fifo_rdata          (fifo_rdata),
    .cfg_fec_enable      (cfg_fec_enable),
    .cfg_mac_base        (MAC_BASE),
    .llid_table          (llid_table),
    .fec_clear           (fec_clear),
    .fec_in_valid        (fec_in_valid),
    .fec_in_header       (fec_in_header),
    .fec_in_payload      (fec_in_payload),
    .fec_out_valid       (fec_out_valid),
    .fec_out_header      (fec_out_header),
    .fec_out_payload     (fec_out_payload),
    .fec_aligned         (fec_aligned),
    .fec_cw_done         (fec_cw_done),
    .fec_cw_uncorrectable(fec_cw_uncorrectable),
    .fec_cw_corrected    (fec_cw_corrected),
    .uni_ds_data         (uni_ds_data),
    .uni_ds_valid        (uni_ds_valid),
    .uni_ds_first        (uni_ds_first),
    .uni_ds_last         (uni_ds_last),
    .uni_ds_odd          (uni_ds_odd),
    .uni_ds_error        (uni_ds_error),
    .uni_ds_link         (uni_ds_link),
    .uni_ds_ready        (uni_ds_ready),
    .mpcp_rx_valid       (mpcp_rx_valid),
    .mpcp_rx_data        (mpcp_rx_data),
    .mpcp_rx_first       (mpcp_rx_first),
    .mpcp_rx_last        (mpcp_rx_last),
    .mpcp_rx_ok          (mpcp_rx_ok),
    .mpcp_rx_odd         (mpcp_rx_odd),
    .mpcp_rx_link        (mpcp_rx_link),
    .oam_rx_rd_addr      (oam_rx_rd_addr),
    .oam_rx_rd_data      (oam_rx_rd_data),
    .oam_rx_full         (oam_rx_full),
    .oam_rx_length       (oam_rx_length),
    .oam_rx_release      (oam_rx_release),
    .busy                (busy),
    .ds_counters         (ds_counters),
    .fec_counters        (fec_counters),
    .ev_oam_rx           (ev_oam_rx),
    .ev_fec_uncorrectable(ev_fec_uncorrectable)
  );

  // Checking
  int errors = 0;
  int core_cycle = 0;

  task automatic fail(input string message);
    $display("FAIL at cycle %0d: %s", core_cycle, message);
    errors++;
  endtask

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  // CRCs, written octet by octet
  function automatic logic [31:0] crc32_of(input byte unsigned octets[$]);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    foreach (octets[index]) begin
      state = state ^ 32'(octets[index]);
      repeat (8)
        state = state[0] ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
    end
    return ~state;
  endfunction

  function automatic logic [7:0] crc8_of(input byte unsigned octets[$]);
    logic [7:0] state;
    state = 8'h00;
    foreach (octets[index]) begin
      state = state ^ octets[index];
      repeat (8)
        state = state[0] ? ((state >> 1) ^ 8'hE0) : (state >> 1);
    end
    return state;
  endfunction

  // Line: unscrambled blocks waiting for the crossing
  typedef struct packed {
    logic        restart;
    logic [1:0]  header;
    logic [63:0] payload;
    logic        parity;
    logic [15:0] frame;
    logic        first_data;
  } line_block_t;

  line_block_t line_queue[$];
  logic        line_fec = 1'b0;
  logic        line_running = 1'b0;
  logic        line_restart = 1'b1;
  logic        rx_flush = 1'b0;
  logic        parity_fault = 1'b0;
  int          line_data_blocks = 0;
  logic [57:0] scrambler = '1;

  function automatic logic [63:0] scramble(input logic [63:0] payload);
    logic [63:0] result;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      result[bit_index] = payload[bit_index] ^ scrambler[38] ^ scrambler[57];
      scrambler = {scrambler[56:0], result[bit_index]};
    end
    return result;
  endfunction

  function automatic logic [63:0] pack(input byte unsigned octets[8]);
    logic [63:0] value;
    for (int index = 0; index < 8; index++)
      value[8*index +: 8] = octets[index];
    return value;
  endfunction

  function automatic line_block_t idle_block();
    line_block_t block;
    block = '0;
    block.header = 2'b01;
    block.payload = 64'h1E;
    return block;
  endfunction

  // Crossing model on clk_rx: storage, Gray write pointer, 66 bits per 32-bit word
  logic [RXF_WIDTH-1:0] crossing [RXF_DEPTH];
  logic [15:0]          crossing_frame [RXF_DEPTH];
  logic                 crossing_first [RXF_DEPTH];
  logic [3:0]           write_pointer = '0;
  int                   line_bits = 0;

  assign fifo_rdata = crossing[fifo_raddr];
  assign fifo_wptr_gray = write_pointer ^ (write_pointer >> 1);

  always @(posedge clk_rx) begin
    line_block_t block;
    logic [3:0] read_binary;
    if (rx_flush) begin
      write_pointer <= '0;
      line_restart = 1'b1;
    end else if (line_running) begin
      line_bits = line_bits + 32;
      if (line_bits >= 66) begin
        line_bits = line_bits - 66;
        if (line_fec && (line_data_blocks >= 27)) begin
          block = '0;
          block.parity = 1'b1;
          block.payload = {$urandom, $urandom};
          block.header = ((line_data_blocks == 28) || (line_data_blocks == 29)) ? 2'b11 : 2'b00;
          if (parity_fault && (line_data_blocks == 28)) begin
            block.header = 2'b10;
            parity_fault = 1'b0;
          end
          line_data_blocks = (line_data_blocks == 30) ? 0 : line_data_blocks + 1;
        end else begin
          if (line_queue.size() != 0)
            block = line_queue.pop_front();
          else
            block = idle_block();
          if (line_fec)
            line_data_blocks = line_data_blocks + 1;
        end
        if (!block.parity)
          block.payload = scramble(block.payload);
        read_binary = fifo_rptr_gray ^ (fifo_rptr_gray >> 1) ^ (fifo_rptr_gray >> 2) ^ (fifo_rptr_gray >> 3);
        if (4'(write_pointer - read_binary) >= 4'd8)
          fail("receive crossing overflow");
        crossing[write_pointer[2:0]] <= {line_restart || block.restart, block.header, block.payload};
        crossing_frame[write_pointer[2:0]] <= block.frame;
        crossing_first[write_pointer[2:0]] <= block.first_data;
        write_pointer <= write_pointer + 4'd1;
        line_restart = 1'b0;
      end
    end
  end

  // Decoder stand-in: aligns on the parity headers and returns data blocks exactly
  // FEC_DELAY cycles later, like onu_fec_dec with a clean line. Like the real decoder
  // it can only return a block once its whole codeword has been given.
  logic [66:0] decoder_slot [1024];
  int          slot_codeword [1024];
  int          codewords_given = 0;
  logic [5:0]  decoder_history = '0;
  logic        decoder_aligned = 1'b0;
  int          decoder_index = 0;
  int          codeword_results[$];
  int          done_countdown = -1;
  int          done_value = 0;

  initial begin
    for (int slot = 0; slot < 1024; slot++) begin
      decoder_slot[slot] = '0;
      slot_codeword[slot] = 0;
    end
  end

  always @(posedge clk) begin
    logic pattern;
    int   slot;
    fec_out_valid <= 1'b0;
    fec_cw_done <= 1'b0;
    fec_cw_uncorrectable <= 1'b0;
    fec_cw_corrected <= '0;
    if (rst || fec_clear) begin
      for (slot = 0; slot < 1024; slot++)
        decoder_slot[slot] = '0;
      decoder_history = '0;
      decoder_aligned = 1'b0;
      decoder_index = 0;
      done_countdown = -1;
      codewords_given++;
    end else begin
      if (fec_in_valid) begin
        pattern = ({decoder_history, fec_in_header} == 8'b00_11_11_00);
        decoder_history = {decoder_history[3:0], fec_in_header};
        if (!decoder_aligned) begin
          if (pattern) begin
            decoder_aligned = 1'b1;
            decoder_index = 0;
          end
        end else begin
          if (decoder_index < 27) begin
            decoder_slot[(core_cycle + FEC_DELAY) % 1024] = {1'b1, fec_in_header, fec_in_payload};
            slot_codeword[(core_cycle + FEC_DELAY) % 1024] = codewords_given;
          end
          if (decoder_index == 30) begin
            codewords_given++;
            decoder_index = 0;
            if (!pattern)
              decoder_aligned = 1'b0;
            if (codeword_results.size() != 0) begin
              done_value = codeword_results.pop_front();
              done_countdown = 40;
            end
          end else begin
            decoder_index = decoder_index + 1;
          end
        end
      end
      slot = (core_cycle + 1) % 1024;
      if (decoder_slot[slot][66]) begin
        if (slot_codeword[slot] >= codewords_given)
          fail("decoder given only part of a codeword");
        fec_out_valid <= 1'b1;
        fec_out_header <= decoder_slot[slot][65:64];
        fec_out_payload <= decoder_slot[slot][63:0];
        decoder_slot[slot] = '0;
      end
      if (done_countdown == 0) begin
        fec_cw_done <= 1'b1;
        fec_cw_uncorrectable <= (done_value < 0);
        fec_cw_corrected <= (done_value < 0) ? 5'd0 : 5'(done_value);
      end
      if (done_countdown >= 0)
        done_countdown = done_countdown - 1;
    end
    fec_aligned <= decoder_aligned;
  end

  // Expected frames
  class frame_record;
    int              index;
    byte unsigned    octets[$];
    int              link;
    int              uni;
    bit              crc_good;
    bit              latency;
    int              latency_cycles;
    bit              mpcp;
    bit              mpcp_ok;
    bit              fec;
  endclass

  frame_record uni_expected[$];
  frame_record mpcp_expected[$];
  int          read_cycle[int];
  int          frames_queued = 0;
  int          uni_frames_seen = 0;
  int          uni_first_seen = 0;
  int          mpcp_frames_seen = 0;
  int          latency_checked = 0;
  int          expected_count[8];
  int          uni_good_seen = 0;
  int          fec_clear_pulses = 0;
  int          oam_events = 0;
  int          uncorrectable_events = 0;

  // Crossing reads seen at the ports
  logic [3:0] rptr_before = '0;
  logic [2:0] raddr_before = '0;
  logic       flush_before = 1'b0;

  always @(posedge clk) begin
    if (fifo_rptr_gray != rptr_before) begin
      if (crossing_first[raddr_before])
        read_cycle[int'(crossing_frame[raddr_before])] = core_cycle - 1;
    end
    rptr_before <= fifo_rptr_gray;
    raddr_before <= fifo_raddr;
    if (fec_clear)
      fec_clear_pulses++;
    if (ev_oam_rx)
      oam_events++;
    if (ev_fec_uncorrectable)
      uncorrectable_events++;
    if (($countones(fifo_rptr_gray ^ rptr_before) > 1) && !flush_before)
      fail("read pointer moved by more than one Gray step");
    flush_before <= flush;
  end

  // Block spacing inside the unit
  int last_block_cycle = -100;

  always @(posedge clk) begin
    if (dut.block_valid) begin
      if (core_cycle - last_block_cycle < 4)
        fail("blocks closer than four cycles after the classifier");
      last_block_cycle = core_cycle;
    end
  end

  // UNI monitor
  logic [15:0] uni_words[$];
  logic [2:0]  uni_link_first;

  always @(posedge clk) begin
    frame_record expected;
    int          words;
    int          length;
    logic [15:0] word;
    if (uni_ds_valid && uni_ds_ready) begin
      if (uni_ds_first) begin
        if (uni_words.size() != 0)
          fail("first word inside a UNI frame");
        uni_words.delete();
        uni_link_first = uni_ds_link;
        uni_first_seen++;
        if (uni_expected.size() == 0) begin
          fail("UNI frame without an expected frame");
        end else begin
          expected = uni_expected[0];
          if (expected.latency) begin
            if (!read_cycle.exists(expected.index))
              fail($sformatf("frame %0d: crossing read not seen", expected.index));
            else if (core_cycle - read_cycle[expected.index] != expected.latency_cycles)
              fail($sformatf("frame %0d: latency %0d, expected %0d", expected.index, core_cycle - read_cycle[expected.index], expected.latency_cycles));
            else
              latency_checked++;
          end
        end
      end else if (uni_words.size() == 0) begin
        fail("UNI word outside a frame");
      end
      if (uni_ds_link != uni_link_first)
        fail("uni_ds_link changes inside a frame");
      uni_words.push_back(uni_ds_data);
      if (uni_ds_last && (uni_expected.size() != 0)) begin
        expected = uni_expected.pop_front();
        uni_frames_seen++;
        words = uni_words.size();
        length = expected.octets.size();
        if (int'(uni_link_first) != expected.link)
          fail($sformatf("frame %0d: link %0d, expected %0d", expected.index, uni_link_first, expected.link));
        case (expected.uni)
          UNI_WHOLE: begin
            if (words != (length + 1) / 2)
              fail($sformatf("frame %0d: %0d words, expected %0d", expected.index, words, (length + 1) / 2));
            if (uni_ds_odd != length[0])
              fail($sformatf("frame %0d: odd flag", expected.index));
            if (uni_ds_error == expected.crc_good)
              fail($sformatf("frame %0d: error flag %0d", expected.index, uni_ds_error));
            if (!uni_ds_error)
              uni_good_seen++;
          end
          UNI_CUT: begin
            if (words != 4)
              fail($sformatf("frame %0d: steering cut after %0d words", expected.index, words));
            if (!uni_ds_error)
              fail($sformatf("frame %0d: steering cut without error", expected.index));
          end
          default: begin
            if (!uni_ds_error)
              fail($sformatf("frame %0d: early end without error", expected.index));
            if (words > (length + 1) / 2)
              fail($sformatf("frame %0d: too many words", expected.index));
          end
        endcase
        for (int index = 0; (index < words) && (2*index < length); index++) begin
          word = {expected.octets[2*index], (2*index + 1 < length) ? expected.octets[2*index + 1] : 8'h00};
          if ((expected.uni == UNI_WHOLE) && (uni_words[index] != word))
            fail($sformatf("frame %0d: word %0d is %h, expected %h", expected.index, index, uni_words[index], word));
          if ((expected.uni != UNI_WHOLE) && (index < words - 1) && (uni_words[index] != word))
            fail($sformatf("frame %0d: word %0d is %h, expected %h", expected.index, index, uni_words[index], word));
        end
        uni_words.delete();
      end else if (uni_ds_last) begin
        fail("UNI frame end without an expected frame");
        uni_words.delete();
      end
    end
  end

  // MPCP monitor
  // The MPCP copy holds the whole frame with its FCS. Through the decoder its timestamp
  // (octets 16 to 19) is 16 quanta later.
  logic [15:0] mpcp_words[$];

  always @(posedge clk) begin
    frame_record expected;
    int          total;
    logic [15:0] word;
    logic [31:0] stamp;
    if (mpcp_rx_valid) begin
      if (mpcp_rx_first != (mpcp_words.size() == 0))
        fail("mpcp_rx_first misplaced");
      mpcp_words.push_back(mpcp_rx_data);
      if (mpcp_rx_last) begin
        if (mpcp_expected.size() == 0) begin
          fail("MPCP frame without an expected frame");
        end else begin
          expected = mpcp_expected.pop_front();
          mpcp_frames_seen++;
          total = expected.octets.size();
          if (mpcp_words.size() != (total + 1) / 2)
            fail($sformatf("frame %0d: %0d MPCP words, expected %0d", expected.index, mpcp_words.size(), (total + 1) / 2));
          if (mpcp_rx_ok != expected.mpcp_ok)
            fail($sformatf("frame %0d: mpcp_rx_ok %0d", expected.index, mpcp_rx_ok));
          if (int'(mpcp_rx_link) != expected.link)
            fail($sformatf("frame %0d: mpcp_rx_link %0d", expected.index, mpcp_rx_link));
          stamp = {expected.octets[16], expected.octets[17], expected.octets[18], expected.octets[19]};
          if (expected.fec)
            stamp = stamp + 32'd16;
          foreach (mpcp_words[index]) begin
            word = {expected.octets[2*index], (2*index + 1 < total) ? expected.octets[2*index + 1] : 8'h00};
            if (index == 8)
              word = stamp[31:16];
            if (index == 9)
              word = stamp[15:0];
            if (mpcp_words[index] != word)
              fail($sformatf("frame %0d: MPCP word %0d is %h, expected %h", expected.index, index, mpcp_words[index], word));
          end
        end
        mpcp_words.delete();
      end
    end
  end

  // Frame builder
  function automatic void make_frame(output byte unsigned octets[$], input logic [47:0] destination, input logic [15:0] ether_type, input int length, input int subtype);
    octets.delete();
    for (int index = 0; index < 6; index++)
      octets.push_back(destination[8*(5 - index) +: 8]);
    for (int index = 0; index < 6; index++)
      octets.push_back(8'($urandom));
    octets.push_back(ether_type[15:8]);
    octets.push_back(ether_type[7:0]);
    if (subtype >= 0)
      octets.push_back(8'(subtype));
    while (octets.size() < length - 4)
      octets.push_back(8'($urandom));
    while (octets.size() > length - 4)
      void'(octets.pop_back());
    begin
      logic [31:0] fcs;
      fcs = crc32_of(octets);
      for (int index = 0; index < 4; index++)
        octets.push_back(fcs[8*index +: 8]);
    end
  endfunction

  // Sends a frame on the line. Options: break the preamble (1 SLD, 2 CRC-8), put an
  // idle block at data block idle_at, mark block restart_at with a restart.
  task automatic send(input frame_record record, input logic [15:0] llid, input int bad_preamble, input int idle_at, input int restart_at);
    byte unsigned start[8];
    byte unsigned head[$];
    byte unsigned chunk[8];
    line_block_t  block;
    int           whole;
    int           tail;
    head = '{8'h55, 8'hD5, 8'h55, 8'h55, llid[15:8], llid[7:0]};
    start[0] = 8'h78;
    for (int index = 0; index < 6; index++)
      start[index + 1] = head[index];
    head.pop_front();
    start[7] = crc8_of(head);
    if (bad_preamble == 1)
      start[2] = 8'hD6;
    if (bad_preamble == 2)
      start[7] = start[7] ^ 8'h01;
    block = '0;
    block.header = 2'b01;
    block.payload = pack(start);
    line_queue.push_back(block);
    whole = record.octets.size() / 8;
    tail = record.octets.size() % 8;
    for (int index = 0; index < whole; index++) begin
      for (int octet = 0; octet < 8; octet++)
        chunk[octet] = record.octets[8*index + octet];
      block = '0;
      block.header = 2'b10;
      block.payload = pack(chunk);
      block.frame = 16'(record.index);
      block.first_data = (index == 0);
      if (index == idle_at)
        block = idle_block();
      block.restart = (index == restart_at);
      line_queue.push_back(block);
    end
    chunk[0] = 8'h87;
    case (tail)
      1: chunk[0] = 8'h99;
      2: chunk[0] = 8'hAA;
      3: chunk[0] = 8'hB4;
      4: chunk[0] = 8'hCC;
      5: chunk[0] = 8'hD2;
      6: chunk[0] = 8'hE1;
      7: chunk[0] = 8'hFF;
      default: chunk[0] = 8'h87;
    endcase
    for (int octet = 1; octet < 8; octet++)
      chunk[octet] = (octet <= tail) ? record.octets[8*whole + octet - 1] : 8'h00;
    block = '0;
    block.header = 2'b01;
    block.payload = pack(chunk);
    block.frame = 16'(record.index);
    block.first_data = (whole == 0);
    line_queue.push_back(block);
    line_queue.push_back(idle_block());
  endtask

  // One frame with its expected outcome
  task automatic queue_frame(input logic [47:0] destination, input logic [15:0] ether_type, input int subtype, input int length, input int entry, input int uni, input bit crc_good, input bit latency);
    frame_record record;
    logic [15:0] llid;
    bit          steered;
    bit          mpcp_candidate;
    bit          oam_candidate;
    bit          confirmed;
    record = new();
    record.index = frames_queued;
    frames_queued++;
    make_frame(record.octets, destination, ether_type, length, subtype);
    if (!crc_good)
      record.octets[length - 1] = record.octets[length - 1] ^ 8'h40;
    llid = (entry >= 0) ? llid_table[LLID_ENTRY_WIDTH*entry +: 16] : 16'h0BAD;
    record.link = lowest_entry(llid);
    record.crc_good = crc_good;
    record.latency = latency;
    record.latency_cycles = line_fec ? FEC_LATENCY : BYPASS_LATENCY;
    record.fec = line_fec;
    mpcp_candidate = (destination == MAC_CONTROL) || (destination[47:3] == MAC_BASE[47:3]);
    oam_candidate = (destination == SLOW_PROTOCOLS);
    confirmed = (length >= 16) && ((mpcp_candidate && (ether_type == 16'h8808)) || (oam_candidate && (ether_type == 16'h8809) && (subtype == 3)));
    steered = (uni == UNI_WHOLE) && confirmed;
    record.uni = steered ? UNI_CUT : uni;
    record.mpcp = mpcp_candidate && (entry >= 0);
    record.mpcp_ok = mpcp_candidate && confirmed && crc_good && (uni == UNI_WHOLE);
    if (record.uni != UNI_NONE)
      uni_expected.push_back(record);
    if (record.mpcp && (record.uni != UNI_NONE))
      mpcp_expected.push_back(record);
    if (entry < 0)
      expected_count[2]++;
    if ((record.uni == UNI_WHOLE) && crc_good)
      expected_count[0]++;
    if ((uni == UNI_WHOLE) && !crc_good)
      expected_count[1]++;
    if (record.mpcp_ok)
      expected_count[3]++;
    if (steered)
      expected_count[5]++;
    send(record, llid, 0, -1, -1);
  endtask

  function automatic int lowest_entry(input logic [15:0] llid);
    for (int entry = 0; entry < LLID_ENTRIES; entry++) begin
      if (llid_table[LLID_ENTRY_WIDTH*entry + 16] && (llid_table[LLID_ENTRY_WIDTH*entry +: 16] == llid))
        return entry;
    end
    return 0;
  endfunction

  task automatic wait_line_empty();
    while (line_queue.size() != 0)
      @(posedge clk);
  endtask

  task automatic settle(input int cycles);
    wait_line_empty();
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_first_word(input int count);
    while (uni_first_seen < count)
      @(posedge clk);
  endtask

  task automatic check_counter(input int index, input int expected, input string name);
    if (ds_counters[32*index +: 32] != 32'(expected))
      fail($sformatf("counter %0d (%s) is %0d, expected %0d", index, name, ds_counters[32*index +: 32], expected));
  endtask

  task automatic read_mailbox(input int octets, input byte unsigned frame_octets[$]);
    logic [31:0] word;
    for (int index = 0; index < octets; index++) begin
      oam_rx_rd_addr = 5'(index / 4);
      #1;
      word = oam_rx_rd_data;
      if (word[31 - 8*(index % 4) -: 8] != frame_octets[index])
        fail($sformatf("mailbox octet %0d is %h, expected %h", index, word[31 - 8*(index % 4) -: 8], frame_octets[index]));
    end
  endtask

  // Steps
  task automatic switch_mode(input logic fec);
    int clears;
    clears = fec_clear_pulses;
    @(posedge clk);
    cfg_fec_enable <= fec;
    while ((dut.fec_mode != fec) || (dut.mode_state != 2'd0))
      @(posedge clk);
    repeat (2) @(posedge clk);
    if (fec_clear_pulses == clears)
      fail("mode change without fec_clear");
  endtask

  task automatic drop_lock(input int cycles);
    int clears;
    clears = fec_clear_pulses;
    @(posedge clk_rx);
    line_running = 1'b0;
    line_queue.delete();
    repeat (3) @(posedge clk);
    rx_lock_core <= 1'b0;
    repeat (cycles) @(posedge clk);
    if (fec_clear_pulses == clears)
      fail("lock loss without fec_clear");
    if (uni_words.size() != 0)
      fail("UNI frame still open while lock is lost");
    rx_lock_core <= 1'b1;
    repeat (4) @(posedge clk);
    line_restart = 1'b1;
    line_running = 1'b1;
  endtask

  frame_record oam_record;
  frame_record last_record;
  int          base_count;

  initial begin
    rst = 1'b1;
    flush = 1'b0;
    rx_lock_core = 1'b0;
    cfg_fec_enable = 1'b0;
    uni_ds_ready = 1'b1;
    oam_rx_rd_addr = '0;
    oam_rx_release = 1'b0;
    for (int index = 0; index < 8; index++)
      expected_count[index] = 0;
    for (int entry = 0; entry < 8; entry++) begin
      llid_table[LLID_ENTRY_WIDTH*entry +: LLID_ENTRY_WIDTH] = {1'b0, entry != 6, 16'h0100 + 16'(entry)};
      crossing[entry] = '0;
      crossing_frame[entry] = '0;
      crossing_first[entry] = 1'b0;
    end
    llid_table[LLID_ENTRY_WIDTH*7 +: LLID_ENTRY_WIDTH] = {1'b1, 1'b1, 16'h7FFF};
    llid_table[LLID_ENTRY_WIDTH*5 +: LLID_ENTRY_WIDTH] = {1'b0, 1'b1, 16'h0103};

    // Self-check of the bench's CRCs against known values
    begin
      byte unsigned check[$];
      check = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      if (crc32_of(check) != 32'hCBF43926)
        fail("bench CRC-32");
      check = '{8'hD5, 8'h55, 8'h55, 8'h7F, 8'hFF};
      if (crc8_of(check) != 8'h8B)
        fail("bench CRC-8");
    end

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    if (busy || uni_ds_valid || mpcp_rx_valid || fec_clear)
      fail("activity after reset");
    rx_lock_core <= 1'b1;
    line_running = 1'b1;
    repeat (100) @(posedge clk);

    // Bypass: lengths for every terminate type, links, broadcast, errors
    $display("bypass frames");
    for (int length = 64; length < 80; length++)
      queue_frame(OTHER_HOST, 16'h0800, -1, length, length % 6, UNI_WHOLE, 1'b1, 1'b1);
    queue_frame(OTHER_HOST, 16'h0800, -1, 1518, 1, UNI_WHOLE, 1'b1, 1'b1);
    queue_frame(OTHER_HOST, 16'h0800, -1, 65, 7, UNI_WHOLE, 1'b1, 1'b1);
    queue_frame(OTHER_HOST, 16'h0800, -1, 64, 3, UNI_WHOLE, 1'b1, 1'b1);
    queue_frame(OTHER_HOST, 16'h0800, -1, 100, 2, UNI_WHOLE, 1'b0, 1'b1);
    queue_frame(OTHER_HOST, 16'h0800, -1, 64, -1, UNI_NONE, 1'b1, 1'b0);
    queue_frame(OTHER_HOST, 16'h0800, -1, 64, 6, UNI_NONE, 1'b1, 1'b0);
    expected_count[2]++;
    queue_frame(OTHER_HOST, 16'h0800, -1, 9, 0, UNI_WHOLE, 1'b1, 1'b1);
    queue_frame(OTHER_HOST, 16'h0800, -1, 8, 0, UNI_WHOLE, 1'b1, 1'b1);
    settle(200);

    // Preamble errors
    $display("preamble errors");
    begin
      frame_record record;
      record = new();
      record.index = frames_queued;
      frames_queued++;
      make_frame(record.octets, OTHER_HOST, 16'h0800, 64, -1);
      send(record, 16'h0101, 2, -1, -1);
      send(record, 16'h0101, 1, -1, -1);
      expected_count[2] += 2;
    end
    queue_frame(OTHER_HOST, 16'h0800, -1, 7, 0, UNI_NONE, 1'b1, 1'b0);
    expected_count[1]++;
    queue_frame(OTHER_HOST, 16'h0800, -1, 70, 4, UNI_WHOLE, 1'b1, 1'b1);
    settle(200);

    // Steering
    $display("steering");
    queue_frame(MAC_CONTROL, 16'h8808, -1, 64, 7, UNI_WHOLE, 1'b1, 1'b1);
    queue_frame(MAC_BASE | 48'd5, 16'h8808, -1, 64, 5, UNI_WHOLE, 1'b1, 1'b1);
    queue_frame(MAC_BASE | 48'd2, 16'h0800, -1, 64, 2, UNI_WHOLE, 1'b1, 1'b1);
    queue_frame(MAC_CONTROL, 16'h8808, -1, 64, 0, UNI_WHOLE, 1'b0, 1'b1);
    queue_frame(MAC_CONTROL, 16'h8808, -1, 67, 0, UNI_WHOLE, 1'b1, 1'b1);
    queue_frame(SLOW_PROTOCOLS, 16'h8809, 1, 90, 0, UNI_WHOLE, 1'b1, 1'b1);
    settle(200);

    // OAM mailbox: commit, full, release, too long
    $display("OAM mailbox");
    base_count = uni_first_seen;
    queue_frame(SLOW_PROTOCOLS, 16'h8809, 3, 81, 7, UNI_WHOLE, 1'b1, 1'b1);
    oam_record = uni_expected[uni_expected.size() - 1];
    settle(100);
    if (!oam_rx_full || (oam_rx_length != 8'd77))
      fail($sformatf("OAM frame not committed (full %0d, length %0d)", oam_rx_full, oam_rx_length));
    read_mailbox(77, oam_record.octets);
    expected_count[4]++;
    queue_frame(SLOW_PROTOCOLS, 16'h8809, 3, 64, 7, UNI_WHOLE, 1'b1, 1'b1);
    expected_count[7]++;
    settle(100);
    read_mailbox(77, oam_record.octets);
    @(posedge clk);
    oam_rx_release <= 1'b1;
    @(posedge clk);
    oam_rx_release <= 1'b0;
    @(posedge clk);
    if (oam_rx_full)
      fail("mailbox not released");
    queue_frame(SLOW_PROTOCOLS, 16'h8809, 3, 200, 7, UNI_WHOLE, 1'b1, 1'b1);
    expected_count[7]++;
    queue_frame(SLOW_PROTOCOLS, 16'h8809, 3, 132, 7, UNI_WHOLE, 1'b1, 1'b1);
    oam_record = uni_expected[uni_expected.size() - 1];
    settle(100);
    if (!oam_rx_full || (oam_rx_length != 8'd128))
      fail($sformatf("128-octet OAM frame not committed (full %0d, length %0d)", oam_rx_full, oam_rx_length));
    read_mailbox(128, oam_record.octets);
    expected_count[4]++;
    @(posedge clk);
    oam_rx_release <= 1'b1;
    @(posedge clk);
    oam_rx_release <= 1'b0;
    queue_frame(SLOW_PROTOCOLS, 16'h8809, 3, 64, 7, UNI_WHOLE, 1'b0, 1'b1);
    settle(100);
    if (oam_rx_full)
      fail("OAM frame with a bad CRC-32 committed");

    // Elastic buffer: a short stall is absorbed, a long one cuts the frame
    $display("elastic buffer");
    base_count = uni_first_seen;
    queue_frame(OTHER_HOST, 16'h0800, -1, 400, 1, UNI_WHOLE, 1'b1, 1'b1);
    wait_first_word(base_count + 1);
    repeat (20) @(posedge clk);
    uni_ds_ready <= 1'b0;
    repeat (40) @(posedge clk);
    uni_ds_ready <= 1'b1;
    settle(100);
    base_count = uni_first_seen;
    queue_frame(OTHER_HOST, 16'h0800, -1, 1000, 1, UNI_ENDED, 1'b1, 1'b1);
    queue_frame(OTHER_HOST, 16'h0800, -1, 64, 2, UNI_WHOLE, 1'b1, 1'b0);
    expected_count[6]++;
    wait_first_word(base_count + 1);
    uni_ds_ready <= 1'b0;
    repeat (400) @(posedge clk);
    uni_ds_ready <= 1'b1;
    settle(200);
    // The output register and the FIFO hold 33 words: the first frame fits, the second
    // is cut on its first word and the third finds the FIFO full and is dropped.
    uni_ds_ready <= 1'b0;
    queue_frame(OTHER_HOST, 16'h0800, -1, 64, 2, UNI_WHOLE, 1'b1, 1'b0);
    queue_frame(OTHER_HOST, 16'h0800, -1, 64, 3, UNI_ENDED, 1'b1, 1'b0);
    queue_frame(OTHER_HOST, 16'h0800, -1, 64, 3, UNI_NONE, 1'b1, 1'b0);
    expected_count[6] += 2;
    repeat (300) @(posedge clk);
    uni_ds_ready <= 1'b1;
    settle(100);
    for (int index = 0; index < 6; index++) begin
      queue_frame(OTHER_HOST, 16'h0800, -1, 64 + index, 4, UNI_WHOLE, 1'b1, 1'b0);
    end
    for (int cycle = 0; cycle < 600; cycle++) begin
      @(posedge clk);
      uni_ds_ready <= ($urandom % 3) != 0;
    end
    uni_ds_ready <= 1'b1;
    settle(100);

    // Frame ends: control block inside a frame, restart mark, lock loss, flush
    $display("early ends");
    begin
      frame_record record;
      record = new();
      record.index = frames_queued;
      frames_queued++;
      make_frame(record.octets, OTHER_HOST, 16'h0800, 200, -1);
      record.link = 1;
      record.uni = UNI_ENDED;
      record.latency = 1'b1;
      record.latency_cycles = BYPASS_LATENCY;
      uni_expected.push_back(record);
      send(record, 16'h0101, 0, 10, -1);
    end
    queue_frame(OTHER_HOST, 16'h0800, -1, 64, 0, UNI_WHOLE, 1'b1, 1'b1);
    begin
      frame_record record;
      record = new();
      record.index = frames_queued;
      frames_queued++;
      make_frame(record.octets, OTHER_HOST, 16'h0800, 200, -1);
      record.link = 1;
      record.uni = UNI_ENDED;
      record.latency = 1'b1;
      record.latency_cycles = BYPASS_LATENCY;
      uni_expected.push_back(record);
      send(record, 16'h0101, 0, -1, 12);
    end
    queue_frame(OTHER_HOST, 16'h0800, -1, 64, 0, UNI_WHOLE, 1'b1, 1'b1);
    settle(100);
    base_count = uni_first_seen;
    queue_frame(OTHER_HOST, 16'h0800, -1, 600, 2, UNI_ENDED, 1'b1, 1'b1);
    wait_first_word(base_count + 1);
    repeat (30) @(posedge clk);
    drop_lock(200);
    queue_frame(OTHER_HOST, 16'h0800, -1, 64, 3, UNI_WHOLE, 1'b1, 1'b1);
    settle(100);
    base_count = uni_first_seen;
    queue_frame(OTHER_HOST, 16'h0800, -1, 600, 2, UNI_ENDED, 1'b1, 1'b1);
    wait_first_word(base_count + 1);
    repeat (30) @(posedge clk);
    @(posedge clk_rx);
    line_running = 1'b0;
    line_queue.delete();
    rx_flush = 1'b1;
    @(posedge clk);
    flush <= 1'b1;
    repeat (12) @(posedge clk);
    @(posedge clk_rx);
    rx_flush = 1'b0;
    line_running = 1'b1;
    @(posedge clk);
    flush <= 1'b0;
    @(posedge clk);
    if (fifo_rptr_gray != 4'd0)
      fail("read pointer not cleared by the flush");
    repeat (50) @(posedge clk);
    queue_frame(OTHER_HOST, 16'h0800, -1, 64, 3, UNI_WHOLE, 1'b1, 1'b1);
    settle(100);

    // FEC on: the line carries codewords from the switch on
    $display("FEC mode");
    codeword_results = '{3, 0, -1, 16, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    @(posedge clk_rx);
    line_fec = 1'b1;
    line_data_blocks = 0;
    switch_mode(1'b1);
    while (!decoder_aligned)
      @(posedge clk);

    // The first block after alignment follows an undelivered block, so the
    // descrambler only recovers with the next one.
    repeat (20) @(posedge clk);
    for (int length = 64; length < 72; length++)
      queue_frame(OTHER_HOST, 16'h0800, -1, length, length % 8 == 6 ? 1 : length % 8, UNI_WHOLE, 1'b1, 1'b1);
    queue_frame(OTHER_HOST, 16'h0800, -1, 1518, 2, UNI_WHOLE, 1'b1, 1'b1);
    queue_frame(MAC_CONTROL, 16'h8808, -1, 64, 7, UNI_WHOLE, 1'b1, 1'b1);
    queue_frame(OTHER_HOST, 16'h0800, -1, 300, 2, UNI_WHOLE, 1'b0, 1'b1);
    settle(FEC_DELAY + 100);

    // Lock lost with FEC on: whole codewords still in the decoder come out, so a frame
    // that ended before the partial codeword is delivered whole
    $display("FEC lock loss");
    base_count = uni_frames_seen;
    queue_frame(OTHER_HOST, 16'h0800, -1, 600, 2, UNI_WHOLE, 1'b1, 1'b1);
    wait_line_empty();
    @(posedge clk_rx);
    while (line_data_blocks != 0)
      @(posedge clk_rx);
    while (line_data_blocks != 5)
      @(posedge clk_rx);
    drop_lock(FEC_DELAY + 100);
    if (uni_frames_seen != base_count + 1)
      fail("frame before the partial codeword not delivered");
    while (!decoder_aligned)
      @(posedge clk);
    repeat (20) @(posedge clk);
    queue_frame(OTHER_HOST, 16'h0800, -1, 64, 3, UNI_WHOLE, 1'b1, 1'b1);
    settle(FEC_DELAY + 100);

    // A parity header off the pattern makes the stand-in decoder lose alignment after that
    // codeword, and the frame in flight ends with an error after the codeword
    $display("FEC alignment loss");
    base_count = uni_first_seen;
    queue_frame(OTHER_HOST, 16'h0800, -1, 1518, 2, UNI_ENDED, 1'b1, 1'b1);
    wait_first_word(base_count + 1);
    @(posedge clk_rx);
    parity_fault = 1'b1;
    wait_line_empty();
    while (!decoder_aligned)
      @(posedge clk);
    settle(FEC_DELAY + 100);
    if (uni_words.size() != 0)
      fail("UNI frame still open after the alignment loss");
    queue_frame(OTHER_HOST, 16'h0800, -1, 64, 3, UNI_WHOLE, 1'b1, 1'b1);
    settle(FEC_DELAY + 100);

    // FEC off in the middle of a frame
    $display("FEC mode change");
    queue_frame(OTHER_HOST, 16'h0800, -1, 64, 4, UNI_WHOLE, 1'b1, 1'b1);
    queue_frame(OTHER_HOST, 16'h0800, -1, 1200, 4, UNI_ENDED, 1'b1, 1'b1);
    last_record = uni_expected[uni_expected.size() - 1];
    while (!read_cycle.exists(last_record.index))
      @(posedge clk);
    repeat (20) @(posedge clk);
    fork
      switch_mode(1'b0);
      begin
        repeat (30) @(posedge clk);
        @(posedge clk_rx);
        while (line_data_blocks != 0)
          @(posedge clk_rx);
        line_fec = 1'b0;
        line_queue.delete();
      end
    join
    repeat (20) @(posedge clk);
    for (int length = 64; length < 68; length++)
      queue_frame(OTHER_HOST, 16'h0800, -1, length, 0, UNI_WHOLE, 1'b1, 1'b1);
    queue_frame(MAC_BASE, 16'h8808, -1, 64, 0, UNI_WHOLE, 1'b1, 1'b1);
    settle(200);

    // Wake with a backlog: entries written while the region slept are read four
    // cycles apart, and the latency still counts from each read.
    $display("wake with entries waiting");
    @(posedge clk_rx);
    line_running = 1'b0;
    repeat (20) @(posedge clk);
    rx_lock_core <= 1'b0;
    repeat (100) @(posedge clk);
    if (busy)
      fail("busy before sleep");
    @(negedge clk);
    gate_on = 1'b0;
    rx_lock_core <= 1'b1;
    queue_frame(OTHER_HOST, 16'h0800, -1, 80, 1, UNI_WHOLE, 1'b1, 1'b1);
    queue_frame(OTHER_HOST, 16'h0800, -1, 64, 2, UNI_WHOLE, 1'b1, 1'b1);
    base_count = int'(write_pointer);
    line_restart = 1'b1;
    line_running = 1'b1;
    while (4'(int'(write_pointer) - base_count) < 4'd6)
      @(posedge clk_rx);
    @(negedge clk);
    gate_on = 1'b1;
    settle(200);

    // Idle: lock lost with nothing in flight lets the region sleep
    $display("idle");
    @(posedge clk_rx);
    line_running = 1'b0;
    repeat (20) @(posedge clk);
    rx_lock_core <= 1'b0;
    repeat (400) @(posedge clk);
    if (busy)
      fail("busy with an empty pipeline");
    if (uni_expected.size() != 0)
      fail($sformatf("%0d expected UNI frames missing", uni_expected.size()));
    if (mpcp_expected.size() != 0)
      fail($sformatf("%0d expected MPCP frames missing", mpcp_expected.size()));

    // Counters
    expected_count[0] = uni_good_seen;
    check_counter(0, expected_count[0], "frames to UNI");
    check_counter(1, expected_count[1], "CRC-32 errors");
    check_counter(2, expected_count[2], "preamble or LLID drops");
    check_counter(3, expected_count[3], "MPCP frames taken");
    check_counter(4, expected_count[4], "OAM frames taken");
    check_counter(5, expected_count[5], "frames cut after steering");
    check_counter(6, expected_count[6], "elastic buffer overflows");
    check_counter(7, expected_count[7], "OAM frames dropped");
    if (fec_counters[31:0] != 32'd19)
      fail($sformatf("corrected symbols %0d, expected 19", fec_counters[31:0]));
    if (oam_events != expected_count[4])
      fail($sformatf("%0d ev_oam_rx pulses, expected %0d", oam_events, expected_count[4]));
    if (uncorrectable_events != 1)
      fail($sformatf("%0d ev_fec_uncorrectable pulses, expected 1", uncorrectable_events));
    if (fec_counters[63:32] != 32'd1)
      fail($sformatf("uncorrectable codewords %0d, expected 1", fec_counters[63:32]));

    $display("frames: %0d queued, %0d on the UNI, %0d good, %0d MPCP, %0d latencies checked", frames_queued, uni_frames_seen, uni_good_seen, mpcp_frames_seen, latency_checked);
    $display("counters: %0d %0d %0d %0d %0d %0d %0d %0d", ds_counters[31:0], ds_counters[63:32], ds_counters[95:64], ds_counters[127:96], ds_counters[159:128], ds_counters[191:160], ds_counters[223:192], ds_counters[255:224]);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #40ms;
    fail("timeout");
    $display("0 passed, 1 failed: timeout");
    $finish;
  end

endmodule
