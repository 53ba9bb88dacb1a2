// Unit test of the upstream queue manager and burst framer, wired as in the top
`timescale 1ns/1ps
module usq_tb;
  import onu_pkg::*;

  // Clocks: a 1 ns core and a slower transmit side that drains the crossing
  logic clk = 1'b0;
  logic clk_tx = 1'b0;
  always #0.5 clk = ~clk;
  always #1.55 clk_tx = ~clk_tx;

  logic        rst;
  logic        flush;
  int          cycle;
  int          errors;

  // UNI
  logic [15:0] uni_data;
  logic        uni_valid;
  logic        uni_first;
  logic        uni_last;
  logic        uni_odd;
  logic [2:0]  uni_queue;
  logic        uni_ready;

  // Configuration
  logic        cfg_us_1g;
  logic [15:0] cfg_sync_blocks;
  logic [47:0] cfg_mac_base;
  logic [1:0]  cfg_report_sets;
  logic [QUEUES*3*REPORT_WIDTH-1:0] cfg_thresholds;
  logic [15:0] assigned_llid;

  // Grants and MPCP
  logic [31:0] local_time;
  logic        grant_start;
  logic [15:0] grant_length;
  logic        grant_force_report;
  logic        grant_discovery;
  logic [1:0]  mpcp_tx_kind;
  logic        mpcp_tx_sent;

  // OAM mailbox
  logic        oam_wr_en;
  logic [4:0]  oam_wr_addr;
  logic [31:0] oam_wr_data;
  logic        oam_send;
  logic [7:0]  oam_length;
  logic        oam_busy;
  logic        oam_done;

  // Queue manager to framer
  logic [QUEUES-1:0]     head_valid;
  logic [QUEUES-1:0]     head_pending;
  logic [QUEUES*11-1:0]  head_length;
  logic        bqm_burst;
  logic        bqm_freeze;
  logic        rd_start;
  logic [2:0]  rd_queue;
  logic        rd_next;
  logic        rd_abort;
  logic        rd_commit;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic [QUEUES*QUEUE_SETS*REPORT_WIDTH-1:0] report_values;
  logic        report_settled;
  logic [31:0] drop_count;
  logic        bqm_busy;
  logic        usfr_busy;
  logic [4*32-1:0] us_counters;

  // Crossing
  logic [4:0]           wptr_gray;
  logic [4:0]           rptr_gray;
  logic [3:0]           raddr;
  logic [TXF_WIDTH-1:0] rdata;

  // Region clock of the queue manager, gated as the clock unit does it when +gated is given:
  // one enable flop, a latch open while the clock is low, and clock_on for edges passed
  // in a row. A burst stands in for the grant-soon wake term.
  bit   gated;
  logic bqm_enable_q;
  logic bqm_latch;
  logic bqm_clock_on;
  logic gclk_bqm;

  initial gated = $test$plusargs("gated");

  always @(posedge clk) begin
    bqm_enable_q <= uni_valid || bqm_busy || bqm_burst || rst;
    bqm_clock_on <= !rst && bqm_enable_q && (uni_valid || bqm_busy || bqm_burst);
  end

  always @(clk or bqm_enable_q)
    if (!clk)
      bqm_latch = bqm_enable_q;

  assign gclk_bqm = gated ? (clk && bqm_latch) : clk;

  onu_us_bqm dut_bqm (
    .clk                  (gclk_bqm),
    .clk_core             (clk),
    .rst                  (rst),
    .clock_on             (gated ? bqm_clock_on : !rst),
    .uni_us_data          (uni_data),
    .uni_us_valid         (uni_valid),
    .uni_us_first         (uni_first),
    .uni_us_last          (uni_last),
    .uni_us_odd           (uni_odd),
    .uni_us_queue         (uni_queue),
    .uni_us_ready         (uni_ready),
    .cfg_report_sets      (cfg_report_sets),
    .cfg_report_thresholds(cfg_thresholds),
    .burst                (bqm_burst),
    .freeze               (bqm_freeze),
    .head_valid           (head_valid),
    .head_pending         (head_pending),
    .head_length          (head_length),
    .rd_start             (rd_start),
    .rd_queue             (rd_queue),
    .rd_next              (rd_next),
    .rd_abort             (rd_abort),
    .rd_commit            (rd_commit),
    .rd_valid             (rd_valid),
    .rd_data              (rd_data),
    .report_values        (report_values),
    .report_settled       (report_settled),
    .drop_count           (drop_count),
    .busy                 (bqm_busy)
  );

  onu_us_framer dut_framer (
    .clk               (clk),
    .rst               (rst),
    .flush             (flush),
    .cfg_us_1g         (cfg_us_1g),
    .cfg_sync_blocks   (cfg_sync_blocks),
    .cfg_mac_base      (cfg_mac_base),
    .cfg_report_sets   (cfg_report_sets),
    .assigned_llid     (assigned_llid),
    .local_time        (local_time),
    .grant_start       (grant_start),
    .grant_length      (grant_length),
    .grant_force_report(grant_force_report),
    .grant_discovery   (grant_discovery),
    .mpcp_tx_kind      (mpcp_tx_kind),
    .mpcp_tx_llid      (16'h0123),
    .mpcp_tx_sync_time (16'h0040),
    .mpcp_tx_flags     (8'h01),
    .mpcp_tx_sent      (mpcp_tx_sent),
    .head_valid        (head_valid),
    .head_pending      (head_pending),
    .head_length       (head_length),
    .burst             (bqm_burst),
    .freeze            (bqm_freeze),
    .rd_start          (rd_start),
    .rd_queue          (rd_queue),
    .rd_next           (rd_next),
    .rd_abort          (rd_abort),
    .rd_commit         (rd_commit),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .report_values     (report_values),
    .report_settled    (report_settled),
    .drop_count        (drop_count),
    .oam_tx_wr_en      (oam_wr_en),
    .oam_tx_wr_addr    (oam_wr_addr),
    .oam_tx_wr_data    (oam_wr_data),
    .oam_tx_send       (oam_send),
    .oam_tx_length     (oam_length),
    .oam_tx_busy       (oam_busy),
    .fifo_wptr_gray    (wptr_gray),
    .fifo_rptr_gray    (rptr_gray),
    .fifo_raddr        (raddr),
    .fifo_rdata        (rdata),
    .busy              (usfr_busy),
    .us_counters       (us_counters),
    .ev_oam_tx_done    (oam_done)
  );

  // ---------------------------------------------------------------------------
  // Local time and cycle count
  int tick;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tick == 16) begin
      tick <= 0;
      local_time <= local_time + 32'd1;
    end else begin
      tick <= tick + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Transmit side: drains entries at the line rate, 32 bits a clk_tx cycle
  logic [67:0] entries [$];
  logic [4:0]  wsync1;
  logic [4:0]  wsync2;
  logic [4:0]  rptr;
  int          line_bits;

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  always @(posedge clk_tx) begin
    if (rst || flush) begin
      wsync1 <= '0;
      wsync2 <= '0;
      rptr <= '0;
      line_bits <= 0;
    end else begin
      wsync1 <= wptr_gray;
      wsync2 <= wsync1;
      if (from_gray(wsync2) != rptr && line_bits >= (cfg_us_1g ? 40 : 66)) begin
        entries.push_back(rdata);
        rptr <= rptr + 5'd1;
        line_bits <= line_bits - (cfg_us_1g ? 40 : 66) + 32;
      end else if (line_bits < 200) begin
        line_bits <= line_bits + 32;
      end
    end
  end

  assign raddr = rptr[3:0];
  assign rptr_gray = rptr ^ (rptr >> 1);

  // Crossing writes, for the fixed latency
  int write_cycles [$];
  logic [4:0] wptr_seen;

  always @(negedge clk) begin
    if (wptr_gray != wptr_seen)
      write_cycles.push_back(cycle);
    wptr_seen <= wptr_gray;
  end

  // ---------------------------------------------------------------------------
  // Frames offered on the UNI
  localparam int MAX_FRAMES = 2000;
  byte unsigned frame_data [MAX_FRAMES][2048];
  int          frame_length [MAX_FRAMES];
  int          frame_queue [MAX_FRAMES];
  int          frame_count;
  int          waiting [QUEUES][$];
  int          sent_frames;

  task automatic make_frame(input int queue, input int length, output int id);
    id = frame_count;
    frame_count++;
    frame_length[id] = length;
    frame_queue[id] = queue;
    for (int i = 0; i < length; i++)
      frame_data[id][i] = 8'($urandom);
    // DA of a unicast host, frame number in the SA
    frame_data[id][0] = 8'h02;
    frame_data[id][6] = 8'h02;
    frame_data[id][10] = 8'(id >> 8);
    frame_data[id][11] = 8'(id);
  endtask

  // Inputs change at the falling edge, where ready is also looked at: when it is high,
  // the word moves at the next rising edge.
  task automatic wait_transfer();
    while (!uni_ready)
      @(negedge clk);
    @(negedge clk);
  endtask

  // One word a cycle while ready is high
  task automatic offer(input int id, input bit gap);
    int words;
    words = (frame_length[id] + 1) / 2;
    @(negedge clk);
    for (int w = 0; w < words; w++) begin
      uni_valid <= 1'b1;
      uni_data <= {frame_data[id][2 * w], (2 * w + 1 < frame_length[id]) ? frame_data[id][2 * w + 1] : 8'h00};
      uni_first <= (w == 0);
      uni_last <= (w == words - 1);
      uni_odd <= (w == words - 1) && frame_length[id][0];
      uni_queue <= 3'(frame_queue[id]);
      wait_transfer();
      if (gap) begin
        uni_valid <= 1'b0;
        @(negedge clk);
      end
    end
    uni_valid <= 1'b0;
    uni_first <= 1'b0;
    uni_last <= 1'b0;
    waiting[frame_queue[id]].push_back(id);
  endtask

  task automatic offer_new(input int queue, input int length);
    int id;
    make_frame(queue, length, id);
    offer(id, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Reference arithmetic
  function automatic logic [31:0] crc32(input byte unsigned data [], input int length);
    logic [31:0] state;
    state = '1;
    for (int i = 0; i < length; i++) begin
      state = state ^ {24'd0, data[i]};
      for (int b = 0; b < 8; b++)
        state = state[0] ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
    end
    return ~state;
  endfunction

  function automatic byte unsigned gf_mul(input byte unsigned a, input byte unsigned b);
    byte unsigned product;
    byte unsigned x;
    product = 0;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ x;
      x = (x[7]) ? ((x << 1) ^ 8'h1D) : (x << 1);
    end
    return product;
  endfunction

  byte unsigned generator [33];

  task automatic make_generator();
    byte unsigned root;
    byte unsigned next [33];
    for (int i = 0; i < 33; i++)
      generator[i] = 0;
    generator[0] = 1;
    root = 1;
    for (int d = 0; d < 32; d++) begin
      for (int i = 0; i < 33; i++)
        next[i] = gf_mul(generator[i], root) ^ ((i > 0) ? generator[i - 1] : 8'h00);
      generator = next;
      root = gf_mul(root, 8'h02);
    end
  endtask

  // Parity of 216 octets, first octet highest; returns octets in line order
  task automatic rs_parity(input byte unsigned data [216], output byte unsigned parity [32]);
    byte unsigned remainder [32];
    byte unsigned feedback;
    for (int i = 0; i < 32; i++)
      remainder[i] = 0;
    for (int s = 0; s < 216; s++) begin
      feedback = data[s] ^ remainder[31];
      for (int i = 31; i > 0; i--)
        remainder[i] = remainder[i - 1] ^ gf_mul(feedback, generator[i]);
      remainder[0] = gf_mul(feedback, generator[0]);
    end
    for (int i = 0; i < 32; i++)
      parity[i] = remainder[31 - i];
  endtask

  function automatic int frame_blocks(input int length);
    return (length + 4) / 8 + 3;
  endfunction

  function automatic int frame_codes(input int length);
    return ((length + 3) / 4) * 4 + 24;
  endfunction

  function automatic int report_length(input int sets);
    return (sets <= 2) ? 60 : ((sets == 3) ? 72 : 89);
  endfunction

  // Fit test of the specification over a list of frame lengths (DA to end of payload)
  function automatic bit burst_fits(input int lengths [$], input int sync, input int grant, input bit gigabit);
    int blocks;
    int codes;
    blocks = 0;
    codes = 4 * sync - 8;
    foreach (lengths[i]) begin
      blocks += frame_blocks(lengths[i]);
      codes += frame_codes(lengths[i]);
    end
    if (gigabit)
      return codes <= 2 * grant;
    return 2 * (sync + 2 + 31 * ((blocks + 26) / 27)) <= 5 * grant;
  endfunction

  // ---------------------------------------------------------------------------
  // Burst checker
  typedef struct {
    int kind;      // 0 data, 1 REPORT, 2 REGISTER_REQ, 3 REGISTER_ACK, 4 OAM
    int id;
    int length;
    int position;
  } seen_t;

  seen_t       seen [$];
  byte unsigned oam_image [128];
  byte unsigned body [4096];
  int          body_length;
  logic [31:0] burst_start_time;

  function automatic int classify(input int length);
    if (body[0] == 8'h01 && body[1] == 8'h80 && body[2] == 8'hC2 && body[12] == 8'h88 && body[13] == 8'h08) begin
      if (body[15] == 8'h03)
        return 1;
      if (body[15] == 8'h04)
        return 2;
      return 3;
    end
    if (body[0] == 8'h01 && body[1] == 8'h80 && body[2] == 8'hC2)
      return 4;
    return 0;
  endfunction

  task automatic close_frame(input int position, input logic [15:0] llid);
    logic [31:0] fcs;
    seen_t       item;
    int          length;
    length = body_length - 4;
    fcs = crc32(body, length);
    if ({body[length + 3], body[length + 2], body[length + 1], body[length]} != fcs) begin
      $display("ERROR cycle %0d: FCS of a frame of %0d octets", cycle, length);
      errors++;
    end
    item.kind = classify(length);
    item.length = length;
    item.position = position;
    item.id = -1;
    if (item.kind == 0) begin
      item.id = {body[10], body[11]};
      if (item.id >= frame_count || length != frame_length[item.id]) begin
        $display("ERROR: frame %0d of %0d octets is unknown", item.id, length);
        errors++;
      end else begin
        for (int k = 0; k < length; k++)
          if (body[k] != frame_data[item.id][k]) begin
            $display("ERROR: octet %0d of frame %0d", k, item.id);
            errors++;
            break;
          end
      end
    end
    if (item.kind == 1)
      check_report(length);
    if (item.kind == 2 && (length != 60 || body[20] != 8'h01 || body[21] != 8'h04 || body[22] != 8'h00
                           || body[23] != 8'h11 || body[24] != 8'h00 || body[25] != 8'h00)) begin
      $display("ERROR: REGISTER_REQ fields");
      errors++;
    end
    if (item.kind == 3 && (length != 60 || body[20] != 8'h01 || {body[21], body[22]} != 16'h0123
                           || {body[23], body[24]} != 16'h0040)) begin
      $display("ERROR: REGISTER_ACK fields");
      errors++;
    end
    if (item.kind != 0 && item.kind != 4 && {body[6], body[7], body[8], body[9], body[10], body[11]}
                                            != {cfg_mac_base[47:3], 3'b000}) begin
      $display("ERROR: MPCPDU source address");
      errors++;
    end
    if (item.kind == 4) begin
      if (length != oam_length)
        errors++;
      for (int k = 0; k < length; k++)
        if (body[k] != oam_image[k]) begin
          $display("ERROR: OAM octet %0d", k);
          errors++;
          break;
        end
    end
    if (item.kind == 2 && llid != 16'h7FFE) begin
      $display("ERROR: REGISTER_REQ with LLID %h", llid);
      errors++;
    end
    if (item.kind != 2 && llid != assigned_llid) begin
      $display("ERROR: frame with LLID %h", llid);
      errors++;
    end
    if (item.kind != 0 && item.kind != 4) begin
      logic [31:0] stamp;
      logic [31:0] expected;
      stamp = {body[16], body[17], body[18], body[19]};
      expected = burst_start_time + (cfg_us_1g ? 32'(position / 2) : 32'((2 * position) / 5));
      if (stamp != expected) begin
        $display("ERROR: timestamp %0d, expected %0d at position %0d", stamp, expected, position);
        errors++;
      end
    end
    seen.push_back(item);
  endtask

  function automatic logic [63:0] descramble(input logic [63:0] payload, inout logic [57:0] state);
    logic [121:0] history;
    logic [63:0]  result;
    history = {payload, state};
    for (int i = 0; i < 64; i++)
      result[i] = payload[i] ^ history[i + 19] ^ history[i];
    state = history[121:64];
    return result;
  endfunction

  task automatic decode_10g(input int first, input int last);
    logic [57:0]  state;
    byte unsigned codeword [216];
    byte unsigned parity [32];
    int           member;
    int           block_number;
    bit           in_frame;
    int           frame_position;
    logic [15:0]  llid;
    state = '1;
    member = 0;
    in_frame = 0;
    block_number = cfg_sync_blocks + 1;
    for (int e = first; e <= last; e++) begin
      logic [67:0] item;
      logic [1:0]  header;
      logic [63:0] payload;
      item = entries[e];
      header = item[65:64];
      payload = item[63:0];
      if (member < 27) begin
        logic [63:0] clear;
        if (header != 2'b10 && header != 2'b01) begin
          $display("ERROR: block %0d of a codeword has header %b", member, header);
          errors++;
        end
        for (int k = 0; k < 8; k++)
          codeword[8 * member + k] = payload[8 * k +: 8];
        clear = descramble(payload, state);
        if (header == 2'b10) begin
          for (int k = 0; k < 8; k++)
            body[body_length + k] = clear[8 * k +: 8];
          body_length += 8;
        end else if (clear[7:0] == 8'h78) begin
          if (in_frame) begin
            $display("ERROR: start inside a frame");
            errors++;
          end
          if (clear[39:8] != 32'h5555D555) begin
            $display("ERROR: preamble %h", clear);
            errors++;
          end
          llid = {clear[47:40], clear[55:48]};
          in_frame = 1;
          body_length = 0;
          frame_position = block_number;
        end else if (clear[7:0] == 8'h1E) begin
          if (in_frame) begin
            $display("ERROR: idle inside a frame");
            errors++;
          end
        end else begin
          int count;
          case (clear[7:0])
            8'h87: count = 0;
            8'h99: count = 1;
            8'hAA: count = 2;
            8'hB4: count = 3;
            8'hCC: count = 4;
            8'hD2: count = 5;
            8'hE1: count = 6;
            8'hFF: count = 7;
            default: begin
              count = 0;
              $display("ERROR: control block %h", clear[7:0]);
              errors++;
            end
          endcase
          for (int k = 0; k < count; k++)
            body[body_length + k] = clear[8 + 8 * k +: 8];
          body_length += count;
          if (in_frame)
            close_frame(frame_position, llid);
          in_frame = 0;
        end
      end else begin
        logic [1:0] expected_header;
        expected_header = (member == 27 || member == 30) ? 2'b00 : 2'b11;
        if (header != expected_header) begin
          $display("ERROR: parity block %0d header %b", member - 27, header);
          errors++;
        end
        if (member == 27)
          rs_parity(codeword, parity);
        for (int k = 0; k < 8; k++)
          if (payload[8 * k +: 8] != parity[8 * (member - 27) + k]) begin
            $display("ERROR: parity octet %0d of block %0d", k, member - 27);
            errors++;
            break;
          end
      end
      member = (member == 30) ? 0 : member + 1;
      block_number++;
    end
    if (member != 0) begin
      $display("ERROR: burst ends inside a codeword");
      errors++;
    end
  endtask

  task automatic decode_1g(input int first, input int last);
    logic [8:0] codes [$];
    int         index;
    int         entry_number;
    for (int e = first; e <= last; e++) begin
      if (entries[e][65:64] != 2'b00 || entries[e][63:36] != '0) begin
        $display("ERROR: 1G entry with upper bits set");
        errors++;
      end
      for (int c = 0; c < 4; c++)
        codes.push_back(entries[e][9 * c +: 9]);
    end
    entry_number = 0;
    index = 0;
    while (index < codes.size()) begin
      if (codes[index] == 9'h1FB) begin
        int          start;
        logic [15:0] llid;
        start = index;
        if (index % 4 != 0) begin
          $display("ERROR: /S/ at code %0d", index);
          errors++;
        end
        if (codes[index + 1] != 9'h055 || codes[index + 2] != 9'h0D5 || codes[index + 3] != 9'h055
            || codes[index + 4] != 9'h055) begin
          $display("ERROR: 1G preamble");
          errors++;
        end
        llid = {codes[index + 5][7:0], codes[index + 6][7:0]};
        index += 8;
        body_length = 0;
        while (index < codes.size() && !codes[index][8]) begin
          body[body_length] = codes[index][7:0];
          body_length++;
          index++;
        end
        if (codes[index] != 9'h1FD) begin
          $display("ERROR: frame not ended by /T/");
          errors++;
        end
        close_frame(4 * cfg_sync_blocks + start, llid);
      end else begin
        index++;
      end
    end
  endtask

  // MPCP engine and register bridge stand-ins
  int mpcp_sent_count;
  int oam_done_count;

  int take_count [QUEUES];
  int sleep_cycles;

  always @(posedge clk)
    if (!bqm_enable_q)
      sleep_cycles <= sleep_cycles + 1;

  always @(posedge clk) begin
    if (rd_start)
      take_count[rd_queue] <= take_count[rd_queue] + 1;
    if (mpcp_tx_sent) begin
      mpcp_sent_count <= mpcp_sent_count + 1;
      mpcp_tx_kind <= 2'd0;
    end
    if (oam_done)
      oam_done_count <= oam_done_count + 1;
  end

  task automatic load_oam(input int length);
    for (int k = 0; k < 128; k++)
      oam_image[k] = 8'($urandom);
    {oam_image[0], oam_image[1], oam_image[2], oam_image[3], oam_image[4], oam_image[5]} = 48'h0180C2000002;
    {oam_image[12], oam_image[13], oam_image[14]} = 24'h880903;
    for (int word = 0; word < 32; word++) begin
      @(negedge clk);
      oam_wr_en <= 1'b1;
      oam_wr_addr <= 5'(word);
      oam_wr_data <= {oam_image[4 * word], oam_image[4 * word + 1], oam_image[4 * word + 2], oam_image[4 * word + 3]};
    end
    @(negedge clk);
    oam_wr_en <= 1'b0;
    oam_send <= 1'b1;
    oam_length <= 8'(length);
    @(negedge clk);
    oam_send <= 1'b0;
    @(negedge clk);
  endtask

  // Bursts for the model check, with +dump=FILE
  int dump_file;

  task automatic dump_burst(input int first, input int last);
    if (dump_file == 0)
      return;
    $fdisplay(dump_file, "burst %0d %0d %0d %0d", cfg_us_1g, cfg_sync_blocks, burst_start_time, assigned_llid);
    foreach (seen[i]) begin
      if (seen[i].kind == 0) begin
        $fwrite(dump_file, "frame 0");
        for (int k = 0; k < frame_length[seen[i].id]; k++)
          $fwrite(dump_file, " %02x", frame_data[seen[i].id][k]);
        $fwrite(dump_file, "\n");
      end else if (seen[i].kind == 4) begin
        $fwrite(dump_file, "frame 4");
        for (int k = 0; k < seen[i].length; k++)
          $fwrite(dump_file, " %02x", oam_image[k]);
        $fwrite(dump_file, "\n");
      end else begin
        $fdisplay(dump_file, "mpcp %0d %0d", seen[i].kind, seen[i].length);
      end
    end
    for (int e = first; e <= last; e++)
      $fdisplay(dump_file, "entry %017h", entries[e]);
  endtask

  // ---------------------------------------------------------------------------
  // Grants
  int          k_measured;
  int          expect_ids [$];
  int          expect_kinds [$];
  int          report_expected [4][QUEUES];

  function automatic int threshold(input int queue, input int set);
    return int'(cfg_thresholds[REPORT_WIDTH * (3 * queue + set) +: REPORT_WIDTH]);
  endfunction

  // The frames that the grant should carry, in order, and the REPORT that ends it
  task automatic plan(input int length, input bit force_report);
    int lengths [$];
    int reserve [$];
    int sets;
    expect_ids.delete();
    expect_kinds.delete();
    sets = cfg_report_sets + 1;
    if (grant_discovery) begin
      expect_kinds.push_back(2);
      expect_ids.push_back(-1);
      return;
    end
    if (mpcp_tx_kind == 2'd2) begin
      lengths.push_back(60);
      expect_kinds.push_back(3);
      expect_ids.push_back(-1);
    end
    if (force_report)
      reserve.push_back(report_length(sets));
    for (int q = QUEUES - 1; q >= 0; q--) begin
      while (waiting[q].size() > 0) begin
        int trial [$];
        trial = lengths;
        trial.push_back(frame_length[waiting[q][0]]);
        foreach (reserve[i])
          trial.push_back(reserve[i]);
        if (!burst_fits(trial, cfg_sync_blocks, length, cfg_us_1g))
          break;
        lengths.push_back(frame_length[waiting[q][0]]);
        expect_ids.push_back(waiting[q].pop_front());
        expect_kinds.push_back(0);
      end
    end
    if (oam_busy) begin
      int trial [$];
      trial = lengths;
      trial.push_back(oam_length);
      foreach (reserve[i])
        trial.push_back(reserve[i]);
      if (burst_fits(trial, cfg_sync_blocks, length, cfg_us_1g)) begin
        lengths.push_back(oam_length);
        expect_kinds.push_back(4);
        expect_ids.push_back(-1);
      end
    end
    if (force_report) begin
      expect_kinds.push_back(1);
      expect_ids.push_back(-1);
      for (int s = 0; s < sets; s++)
        for (int q = 0; q < QUEUES; q++) begin
          int total;
          total = 0;
          foreach (waiting[q][i]) begin
            int cost;
            cost = frame_length[waiting[q][i]] + 24;
            if (s < sets - 1 && total + cost > threshold(q, s))
              break;
            total += cost;
          end
          report_expected[s][q] = cfg_us_1g ? (total + 1) / 2 : (total + 19) / 20;
        end
    end
  endtask

  task automatic check_report(input int length);
    int sets;
    int position;
    sets = cfg_report_sets + 1;
    if (length != report_length(sets)) begin
      $display("ERROR: REPORT of %0d octets", length);
      errors++;
    end
    if (body[20] != 8'(sets)) begin
      $display("ERROR: REPORT with %0d sets", body[20]);
      errors++;
    end
    position = 21;
    for (int s = 0; s < sets; s++) begin
      if (body[position] != 8'hFF) begin
        $display("ERROR: REPORT bitmap %h", body[position]);
        errors++;
      end
      position++;
      for (int q = 0; q < QUEUES; q++) begin
        int value;
        value = {body[position], body[position + 1]};
        if (value != report_expected[s][q]) begin
          $display("ERROR: REPORT set %0d queue %0d is %0d, expected %0d", s, q, value, report_expected[s][q]);
          errors++;
        end
        position += 2;
      end
    end
  endtask

  // Runs one grant to its end and checks its burst against the plan
  task automatic run_grant(input int length, input bit force_report, input bit expect_burst);
    run_grant_flush(length, force_report, expect_burst, 0);
  endtask

  // With flush_after above zero the crossing is flushed that many cycles after the grant.
  task automatic run_grant_flush(input int length, input bit force_report, input bit expect_burst,
                                 input int flush_after);
    int first_entry;
    int first_write;
    int grant_cycle;
    int da_write;
    repeat (40) @(posedge clk);
    plan(length, force_report);
    first_entry = entries.size();
    first_write = write_cycles.size();
    @(negedge clk);
    grant_length <= 16'(length);
    grant_force_report <= force_report;
    grant_start <= 1'b1;
    grant_cycle = cycle;
    burst_start_time = local_time;
    @(negedge clk);
    grant_start <= 1'b0;
    if (flush_after > 0) begin
      int taken [QUEUES];
      for (int q = 0; q < QUEUES; q++)
        taken[q] = take_count[q];
      repeat (flush_after)
        @(negedge clk);
      flush <= 1'b1;
      repeat (6) @(negedge clk);
      flush <= 1'b0;
      // Every frame of the cut burst stays queued in order, those already begun included.
      foreach (expect_ids[i])
        if (expect_kinds[i] == 0)
          waiting[frame_queue[expect_ids[i]]].push_front(expect_ids[i]);
      for (int q = 0; q < QUEUES; q++) begin
        int unique_ids [$];
        unique_ids = waiting[q].unique();
        waiting[q] = unique_ids;
        waiting[q].sort();
      end
      repeat (400) @(negedge clk);
      if (dut_framer.active_q || dut_bqm.reader_active_q) begin
        $display("ERROR: burst still active after the flush");
        errors++;
      end
      return;
    end
    if (!expect_burst) begin
      repeat (200) @(posedge clk);
      if (entries.size() != first_entry) begin
        $display("ERROR: a burst for a grant that carries nothing");
        errors++;
      end
      return;
    end
    fork
      begin
        while (entries.size() == first_entry || !entries[entries.size() - 1][66])
          @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR: burst did not end");
        errors++;
      end
    join_any
    disable fork;

    // Entry with the DA: the second write (10G) or the third (1G)
    da_write = write_cycles[first_write + (cfg_us_1g ? 2 : 1)];
    k_measured = da_write - grant_cycle - 1;
    if (k_measured != 5) begin
      $display("ERROR: DA entry %0d cycles after grant_start", k_measured);
      errors++;
    end
    if (!entries[first_entry][67]) begin
      $display("ERROR: first entry without first-of-burst");
      errors++;
    end
    seen.delete();
    if (cfg_us_1g)
      decode_1g(first_entry, entries.size() - 1);
    else
      decode_10g(first_entry, entries.size() - 1);

    // Frames against the plan
    if (seen.size() != expect_kinds.size()) begin
      $display("ERROR: %0d frames in the burst, %0d expected", seen.size(), expect_kinds.size());
      errors++;
    end
    foreach (seen[i]) begin
      if (i >= expect_kinds.size())
        break;
      if (seen[i].kind != expect_kinds[i]) begin
        $display("ERROR: frame %0d of kind %0d, expected %0d", i, seen[i].kind, expect_kinds[i]);
        errors++;
      end else if (seen[i].kind == 0) begin
        int id;
        id = expect_ids[i];
        if (seen[i].id != id || seen[i].length != frame_length[id]) begin
          $display("ERROR: frame %0d is %0d (%0d octets), expected %0d (%0d octets, queue %0d)", i, seen[i].id,
                   seen[i].length, id, frame_length[id], frame_queue[id]);
          errors++;
        end else begin
          sent_frames++;
        end
      end
    end
    dump_burst(first_entry, entries.size() - 1);
    $display("grant of %0d quanta: %0d frames, K = %0d", length, seen.size(), k_measured);
  endtask

  // ---------------------------------------------------------------------------
  // Throughput: 8000 words back to back into an empty buffer, while a burst reads
  bit ingress_mid_frame;
  bit side_grant_done;

  task automatic throughput();
    int accepted;
    int first_cycle;
    int last_cycle;
    int id;
    int words;
    accepted = 0;
    first_cycle = -1;
    last_cycle = 0;
    words = 0;
    @(negedge clk);
    while (words < 8000) begin
      make_frame(words % 8, 250, id);
      words += 125;
      for (int w = 0; w < 125; w++) begin
        uni_valid <= 1'b1;
        uni_data <= {frame_data[id][2 * w], frame_data[id][2 * w + 1]};
        uni_first <= (w == 0);
        uni_last <= (w == 124);
        uni_odd <= 1'b0;
        uni_queue <= 3'(frame_queue[id]);
        wait_transfer();
        if (words == 500 && w == 60)
          ingress_mid_frame = 1'b1;
        accepted++;
        if (first_cycle < 0)
          first_cycle = cycle;
        last_cycle = cycle;
      end
      waiting[frame_queue[id]].push_back(id);
    end
    uni_valid <= 1'b0;
    $display("FIGURE us_words_per_cycle %0.3f", real'(accepted) / real'(last_cycle - first_cycle + 1));
    if (accepted != last_cycle - first_cycle + 1) begin
      $display("ERROR: ingress below one word a cycle");
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  initial begin
    errors = 0;
    cycle = 0;
    tick = 0;
    local_time = 32'd1000;
    frame_count = 0;
    sent_frames = 0;
    wptr_seen = '0;
    rst = 1'b1;
    flush = 1'b0;
    uni_valid = 1'b0;
    uni_first = 1'b0;
    uni_last = 1'b0;
    uni_odd = 1'b0;
    uni_data = '0;
    uni_queue = '0;
    cfg_us_1g = 1'b0;
    cfg_sync_blocks = 16'd4;
    cfg_mac_base = 48'h02464F4E5520;
    cfg_report_sets = 2'd2;
    assigned_llid = 16'h0123;
    grant_start = 1'b0;
    grant_length = '0;
    grant_force_report = 1'b0;
    grant_discovery = 1'b0;
    mpcp_tx_kind = 2'd0;
    oam_wr_en = 1'b0;
    oam_wr_addr = '0;
    oam_wr_data = '0;
    oam_send = 1'b0;
    oam_length = '0;
    mpcp_sent_count = 0;
    sleep_cycles = 0;
    for (int q = 0; q < QUEUES; q++)
      take_count[q] = 0;
    oam_done_count = 0;
    for (int q = 0; q < QUEUES; q++)
      for (int s = 0; s < 3; s++)
        cfg_thresholds[REPORT_WIDTH * (3 * q + s) +: REPORT_WIDTH] = 16'(200 + 300 * s + 40 * q);
    make_generator();
    begin
      string dump_name;
      dump_file = 0;
      if ($value$plusargs("dump=%s", dump_name))
        dump_file = $fopen(dump_name, "w");
    end
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);

    // 10G: frames in several queues, grants that take part of them
    for (int n = 0; n < 24; n++)
      offer_new($urandom_range(0, 7), $urandom_range(60, 700));
    run_grant(400, 1'b1, 1'b1);
    run_grant(150, 1'b0, 1'b1);
    run_grant(2000, 1'b1, 1'b1);
    run_grant(5000, 1'b1, 1'b1);
    run_grant(30, 1'b0, 1'b0);

    // Single-octet and page-boundary lengths
    offer_new(3, 64);
    offer_new(3, 65);
    offer_new(5, 127);
    offer_new(5, 128);
    offer_new(6, 129);
    offer_new(2, 1999);
    offer_new(2, 2000);
    run_grant(4000, 1'b1, 1'b1);

    // REGISTER_ACK first, the OAM frame behind the data frames, then the REPORT
    mpcp_tx_kind = 2'd2;
    load_oam(100);
    for (int n = 0; n < 5; n++)
      offer_new($urandom_range(0, 7), $urandom_range(60, 400));
    run_grant(3000, 1'b1, 1'b1);
    if (mpcp_sent_count != 1 || oam_done_count != 1 || oam_busy) begin
      $display("ERROR: REGISTER_ACK sent %0d times, OAM done %0d times", mpcp_sent_count, oam_done_count);
      errors++;
    end

    // Discovery grant: only the REGISTER_REQ
    mpcp_tx_kind = 2'd1;
    grant_discovery = 1'b1;
    offer_new(7, 100);
    run_grant(300, 1'b0, 1'b1);
    grant_discovery = 1'b0;
    mpcp_tx_kind = 2'd0;

    // Flush in mid-burst: the frames stay queued
    for (int n = 0; n < 8; n++)
      offer_new($urandom_range(0, 7), $urandom_range(200, 1500));
    run_grant_flush(6000, 1'b1, 1'b1, 60);
    run_grant(6000, 1'b1, 1'b1);

    // A frame that finds too few free pages is taken in and dropped
    begin
      int id;
      for (int n = 0; n < 15; n++)
        offer_new(1, 2000);
      offer_new(1, 1300);
      make_frame(1, 2000, id);
      offer(id, 1'b0);
      void'(waiting[1].pop_back());
      repeat (20) @(negedge clk);
      if (drop_count != 1) begin
        $display("ERROR: drop counter %0d after a frame without pages", drop_count);
        errors++;
      end
      run_grant(6000, 1'b1, 1'b1);
    end

    // Ingress at full rate while a long burst reads, then the buffer drains in long grants.
    // A burst's pages come back only once it has left the line, so the frames queued here
    // and the 8000 words offered must fit in the 512 pages together (240 and 250 pages).
    for (int n = 0; n < 10; n++)
      offer_new(n % 8, 1500);
    throughput();
    wait (side_grant_done);
    while (waiting[0].size() + waiting[1].size() + waiting[2].size() + waiting[3].size() + waiting[4].size()
           + waiting[5].size() + waiting[6].size() + waiting[7].size() > 0)
      run_grant(6000, 1'b1, 1'b1);

    // 1G
    cfg_us_1g = 1'b1;
    repeat (30) @(posedge clk);
    for (int n = 0; n < 10; n++)
      offer_new($urandom_range(0, 7), $urandom_range(60, 300));
    run_grant(700, 1'b1, 1'b1);
    run_grant(4000, 1'b1, 1'b1);

    repeat (100) @(posedge clk);
    if (dut_bqm.u_freelist.fresh_q - dut_bqm.u_freelist.depth_q - 10'(dut_bqm.u_freelist.cache_count_q) != 0) begin
      $display("ERROR: pages lost: %0d never used, %0d stacked, %0d ready", 512 - dut_bqm.u_freelist.fresh_q,
               dut_bqm.u_freelist.depth_q, dut_bqm.u_freelist.cache_count_q);
      errors++;
    end
    if (drop_count != 1) begin
      $display("ERROR: %0d frames dropped", drop_count);
      errors++;
    end
    $display("frames sent %0d, counter %0d, bursts %0d, REPORTs %0d, queue manager asleep %0d cycles",
             sent_frames, us_counters[31:0], us_counters[63:32], us_counters[127:96], sleep_cycles);
    if (gated && sleep_cycles == 0) begin
      $display("ERROR: the queue manager never slept");
      errors++;
    end
    if (dump_file != 0)
      $fclose(dump_file);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  // The grant that runs while the throughput phase writes the buffer
  initial begin
    ingress_mid_frame = 1'b0;
    side_grant_done = 1'b0;
    wait (ingress_mid_frame);
    run_grant(30000, 1'b1, 1'b1);
    side_grant_done = 1'b1;
  end

  initial begin
    #5ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
