// Words of the frames that the framer builds itself: REGISTER_REQ, REGISTER_ACK, REPORT
// and the OAM frame from the transmit mailbox. Words come in frame order, eight octets
// each with the first octet in bits 7:0. The REPORT body from octet 20 on is assembled
// by a pipeline of one or two octets a cycle, because its octets pick from all 32 queue
// values, and it runs ahead of the framer's takes so that the REPORT keeps up with the line.
module onu_us_mpcp_gen
  import onu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [47:3] cfg_mac_base,
  input  logic [1:0]  cfg_report_sets,
  input  logic        gigabit,

  // Frame in progress
  input  logic        start,
  input  logic [1:0]  kind,
  input  logic [31:0] timestamp,
  input  logic [7:0]  flags,
  input  logic [15:0] ack_llid,
  input  logic [15:0] ack_sync_time,
  input  logic [QUEUES*QUEUE_SETS*REPORT_WIDTH-1:0] report_values,
  input  logic        report_settled,

  // Transmit mailbox
  input  logic        oam_lock,
  input  logic        oam_wr_en,
  input  logic [4:0]  oam_wr_addr,
  input  logic [31:0] oam_wr_data,

  // Word port
  output logic        word_valid,
  output logic [63:0] word,
  input  logic        word_take
);

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_ACK = 2'd1;
  localparam logic [1:0] KIND_REPORT = 2'd2;
  localparam logic [1:0] KIND_OAM = 2'd3;

  // Mailbox
  logic [31:0] mailbox_q [OAM_WORDS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < OAM_WORDS; index++)
        mailbox_q[index] <= '0;
    end else if (oam_wr_en && !oam_lock) begin
      mailbox_q[oam_wr_addr] <= oam_wr_data;
    end
  end

  // Word counter
  // A take is registered before it moves the counter, and word_index selects the counter
  // or its increment, so the framer's late take strobe ends at one flop.
  logic [3:0] index_q;
  logic [3:0] index_next_q;
  logic       taken_q;
  logic [3:0] word_index;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      index_q <= '0;
      index_next_q <= 4'd1;
      taken_q <= 1'b0;
    end else begin
      taken_q <= word_take;
      if (taken_q) begin
        index_q <= index_next_q;
        index_next_q <= index_next_q + 4'd1;
      end
    end
  end

  assign word_index = taken_q ? index_next_q : index_q;

  // Header octets, common to the three MPCPDUs
  logic [47:0] source;
  logic [7:0]  opcode;
  logic [2:0]  set_count;

  assign source = {cfg_mac_base, 3'b000};
  // The set count is registered, because it comes from the register file across the die.
  always_ff @(posedge clk) begin
    if (rst)
      set_count <= 3'd1;
    else
      set_count <= {1'b0, cfg_report_sets} + 3'd1;
  end

  always_comb begin
    case (kind)
      KIND_REQUEST: opcode = 8'h04;
      KIND_ACK: opcode = 8'h06;
      default: opcode = 8'h03;
    endcase
  end

  function automatic logic [7:0] header_octet(input logic [6:0] position, input logic [47:0] address,
                                              input logic [7:0] code, input logic [31:0] stamp);
    case (position)
      7'd0: return 8'h01;
      7'd1: return 8'h80;
      7'd2: return 8'hC2;
      7'd3: return 8'h00;
      7'd4: return 8'h00;
      7'd5: return 8'h01;
      7'd6: return address[47:40];
      7'd7: return address[39:32];
      7'd8: return address[31:24];
      7'd9: return address[23:16];
      7'd10: return address[15:8];
      7'd11: return address[7:0];
      7'd12: return 8'h88;
      7'd13: return 8'h08;
      7'd14: return 8'h00;
      7'd15: return code;
      7'd16: return stamp[31:24];
      7'd17: return stamp[23:16];
      7'd18: return stamp[15:8];
      7'd19: return stamp[7:0];
      default: return 8'h00;
    endcase
  endfunction

  // REGISTER_REQ and REGISTER_ACK fields
  function automatic logic [7:0] field_octet(input logic [6:0] position, input logic [1:0] frame_kind,
                                             input logic [7:0] flag_octet, input logic [15:0] llid,
                                             input logic [15:0] sync_time);
    logic [7:0] value;
    value = 8'h00;
    if (position == 7'd20)
      value = flag_octet;
    if (frame_kind == KIND_REQUEST) begin
      if (position == 7'd21)
        value = 8'h04;
      if (position == 7'd23)
        value = 8'h11;
    end else begin
      case (position)
        7'd21: value = llid[15:8];
        7'd22: value = llid[7:0];
        7'd23: value = sync_time[15:8];
        7'd24: value = sync_time[7:0];
        default: begin
        end
      endcase
    end
    return value;
  endfunction

  // Parallel words: every word of REGISTER_REQ and REGISTER_ACK, the first two of a REPORT
  logic [63:0] parallel_word;

  always_comb begin
    for (int octet = 0; octet < 8; octet++) begin
      logic [6:0] position;
      position = {word_index, 3'(octet)};
      if (position < 7'd20)
        parallel_word[8 * octet +: 8] = header_octet(position, source, opcode, timestamp);
      else
        parallel_word[8 * octet +: 8] = field_octet(position, kind, flags, ack_llid, ack_sync_time);
    end
  end

  // Mailbox words, first octet in bits 31:24 of a mailbox word
  logic [31:0] oam_low;
  logic [31:0] oam_high;
  logic [63:0] oam_word;

  assign oam_low = mailbox_q[{word_index, 1'b0}];
  assign oam_high = mailbox_q[{word_index, 1'b1}];
  assign oam_word = {oam_high[7:0], oam_high[15:8], oam_high[23:16], oam_high[31:24],
                     oam_low[7:0], oam_low[15:8], oam_low[23:16], oam_low[31:24]};

  // REPORT body, one ask a cycle in six steps: find the field of the asked octets, pick the
  // queue value, round it, form two partial products, add them into time quanta (rounded
  // up, 20 octets for 10G and 2 for 1G), and take its octets. An ask covers the two octets
  // of one value, or two fixed octets, or else one octet, so a word takes at most five
  // asks. The quotient by 20 is y * 52429 / 2^20, exact for every 16-bit sum, and 52429 is
  // 0xCCCD, so the product is nine shifted copies, summed as four and five.
  localparam logic [1:0] PICK_FIXED = 2'd0;
  localparam logic [1:0] PICK_HIGH = 2'd1;
  localparam logic [1:0] PICK_LOW = 2'd2;

  // Asks run ahead of the takes into two word registers, even and odd words, so that a
  // REPORT keeps up with the 10G line (a block every 6.8 cycles). A word is asked only
  // once the word two before it has been taken, which frees its register.
  logic [63:0] assembly_q [2];
  logic [1:0]  assembly_valid_q;
  logic        assembled_q;
  logic        present_q;
  logic [6:0]  ask_position_q;
  logic [3:0]  ask_word;
  logic        ask_room;
  logic        ask_opens_word;
  logic        asking;
  logic        ask_pair;
  logic [1:0]  pick;
  logic [15:0] fixed_octets;
  logic [15:0] entry;
  logic [4:0]  value_index;

  // Pipeline: field, pick, round, scale, product parts, octets
  logic        field_valid_q;
  logic [3:0]  field_place_q;
  logic        field_pair_q;
  logic [1:0]  field_kind_q;
  logic [15:0] field_fixed_q;
  logic [4:0]  field_index_q;
  logic        pick_valid_q;
  logic [3:0]  pick_place_q;
  logic        pick_pair_q;
  logic [1:0]  pick_kind_q;
  logic [15:0] pick_fixed_q;
  logic [15:0] pick_value_q;
  logic        round_valid_q;
  logic [3:0]  round_place_q;
  logic        round_pair_q;
  logic [1:0]  round_kind_q;
  logic [15:0] round_fixed_q;
  logic [16:0] round_rounded_q;
  logic        scale_valid_q;
  logic [3:0]  scale_place_q;
  logic        scale_pair_q;
  logic [1:0]  scale_kind_q;
  logic [15:0] scale_fixed_q;
  logic [16:0] scale_rounded_q;
  logic [31:0] scale_high_q;
  logic [24:0] scale_low_q;
  logic        part_valid_q;
  logic [3:0]  part_place_q;
  logic        part_pair_q;
  logic [1:0]  part_kind_q;
  logic [15:0] part_fixed_q;
  logic [15:0] part_value_q;
  logic [31:0] product;
  logic [7:0]  first_octet;
  logic [7:0]  second_octet;
  logic        part_ends_word;

  // Asks start at octet 20, after the timestamp, which is copied into word 2 directly.
  assign ask_word = ask_position_q[6:3];
  assign ask_room = (ask_word[3:1] == 3'd1) || ({1'b0, ask_word} <= {1'b0, index_q} + 5'd1);
  assign ask_opens_word = (ask_position_q[2:0] == 3'd0) || (ask_position_q == 7'd20);
  assign asking = (kind == KIND_REPORT) && ask_room && (report_settled || !ask_opens_word);

  // Layout of a REPORT, one entry an octet position: the octet's class, the set and queue
  // of the value that a body octet picks, whether the ask there covers two octets, and
  // the class and set of the second octet of a fixed pair. The table is built at
  // elaboration, so the position only drives a lookup and no subtraction or compare.
  localparam logic [2:0] CLASS_HEADER = 3'd0;
  localparam logic [2:0] CLASS_SETS = 3'd1;
  localparam logic [2:0] CLASS_ZERO = 3'd2;
  localparam logic [2:0] CLASS_MARK = 3'd3;
  localparam logic [2:0] CLASS_HIGH = 3'd4;
  localparam logic [2:0] CLASS_LOW = 3'd5;

  function automatic logic [1:0] set_at(input int position);
    logic [6:0] body;
    logic [1:0] set_index;
    body = 7'(position - 21);
    set_index = '0;
    for (int set = 1; set < 4; set++)
      if (body >= 7'(17 * set))
        set_index = 2'(set);
    return set_index;
  endfunction

  function automatic logic [2:0] octet_class_at(input int position);
    logic [6:0] body;
    logic [4:0] item;
    body = 7'(position - 21);
    item = 5'(body - 7'(17 * set_at(position)));
    if (position < 20)
      return CLASS_HEADER;
    if (position == 20)
      return CLASS_SETS;
    if (body >= 7'd68)
      return CLASS_ZERO;
    if (item == 5'd0)
      return CLASS_MARK;
    if (item[0])
      return CLASS_HIGH;
    return CLASS_LOW;
  endfunction

  function automatic logic fixed_class(input logic [2:0] octet_class);
    return (octet_class != CLASS_HIGH) && (octet_class != CLASS_LOW);
  endfunction

  function automatic logic [12*128-1:0] report_layout();
    logic [12*128-1:0] layout;
    logic [6:0] body;
    logic [4:0] item;
    logic [2:0] queue;
    logic [2:0] octet_class;
    logic [2:0] next_class;
    logic       pair;
    layout = '0;
    for (int position = 0; position < 128; position++) begin
      body = 7'(position - 21);
      item = 5'(body - 7'(17 * set_at(position)));
      queue = 3'((item - 5'd1) >> 1);
      octet_class = octet_class_at(position);
      next_class = octet_class_at(position + 1);
      pair = (position % 8 != 7)
             && ((octet_class == CLASS_HIGH) || (fixed_class(octet_class) && fixed_class(next_class)));
      layout = {pair, next_class == CLASS_MARK, set_at(position + 1), octet_class, set_at(position), queue,
                layout[12*128-1:12]};
    end
    return layout;
  endfunction

  localparam logic [12*128-1:0] REPORT_LAYOUT = report_layout();

  // Octets of the position being asked
  always_comb begin
    logic [2:0] octet_class;
    logic [1:0] set_index;
    logic [2:0] queue;
    logic       next_mark;
    logic [1:0] next_set;
    logic       counted;
    {ask_pair, next_mark, next_set, octet_class, set_index, queue} = REPORT_LAYOUT[12 * int'(ask_position_q) +: 12];
    counted = {1'b0, set_index} < set_count;
    value_index = {queue, ({1'b0, set_index} == set_count - 3'd1) ? 2'd3 : set_index};
    pick = PICK_FIXED;
    fixed_octets = '0;
    if (next_mark && ({1'b0, next_set} < set_count))
      fixed_octets[15:8] = 8'hFF;
    case (octet_class)
      CLASS_SETS: fixed_octets[7:0] = {5'd0, set_count};
      CLASS_MARK: fixed_octets[7:0] = counted ? 8'hFF : 8'h00;
      CLASS_HIGH: pick = counted ? PICK_HIGH : PICK_FIXED;
      CLASS_LOW: pick = counted ? PICK_LOW : PICK_FIXED;
      default: begin
      end
    endcase
  end

  assign entry = report_values[REPORT_WIDTH * int'(field_index_q) +: REPORT_WIDTH];
  assign product = scale_high_q + {7'd0, scale_low_q};
  assign part_ends_word = (part_place_q[2:0] == 3'd7) || (part_pair_q && (part_place_q[2:0] == 3'd6));

  always_comb begin
    case (part_kind_q)
      PICK_HIGH: first_octet = part_value_q[15:8];
      PICK_LOW: first_octet = part_value_q[7:0];
      default: first_octet = part_fixed_q[7:0];
    endcase
    second_octet = (part_kind_q == PICK_HIGH) ? part_value_q[7:0] : part_fixed_q[15:8];
  end

  // Only the control flops restart for a new frame. The data flops are written before
  // they are used.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      ask_position_q <= 7'd20;
      assembly_valid_q <= '0;
      field_valid_q <= 1'b0;
      pick_valid_q <= 1'b0;
      round_valid_q <= 1'b0;
      scale_valid_q <= 1'b0;
      part_valid_q <= 1'b0;
    end else begin
      field_valid_q <= asking;
      if (asking)
        ask_position_q <= ask_position_q + (ask_pair ? 7'd2 : 7'd1);
      pick_valid_q <= field_valid_q;
      round_valid_q <= pick_valid_q;
      scale_valid_q <= round_valid_q;
      part_valid_q <= scale_valid_q;
      if (word_take && assembled_q)
        assembly_valid_q[present_q] <= 1'b0;
      if (part_valid_q && part_ends_word)
        assembly_valid_q[part_place_q[3]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly_q[0] <= '0;
      assembly_q[1] <= '0;
      field_place_q <= '0;
      field_pair_q <= 1'b0;
      field_kind_q <= PICK_FIXED;
      field_fixed_q <= '0;
      field_index_q <= '0;
      pick_place_q <= '0;
      pick_pair_q <= 1'b0;
      pick_kind_q <= PICK_FIXED;
      pick_fixed_q <= '0;
      pick_value_q <= '0;
      round_place_q <= '0;
      round_pair_q <= 1'b0;
      round_kind_q <= PICK_FIXED;
      round_fixed_q <= '0;
      round_rounded_q <= '0;
      scale_place_q <= '0;
      scale_pair_q <= 1'b0;
      scale_kind_q <= PICK_FIXED;
      scale_fixed_q <= '0;
      scale_rounded_q <= '0;
      scale_high_q <= '0;
      scale_low_q <= '0;
      part_place_q <= '0;
      part_pair_q <= 1'b0;
      part_kind_q <= PICK_FIXED;
      part_fixed_q <= '0;
      part_value_q <= '0;
    end else begin
      if (asking) begin
        field_place_q <= ask_position_q[3:0];
        field_pair_q <= ask_pair;
        field_kind_q <= pick;
        field_fixed_q <= fixed_octets;
        field_index_q <= value_index;
      end
      pick_place_q <= field_place_q;
      pick_pair_q <= field_pair_q;
      pick_kind_q <= field_kind_q;
      pick_fixed_q <= field_fixed_q;
      pick_value_q <= entry;
      round_place_q <= pick_place_q;
      round_pair_q <= pick_pair_q;
      round_kind_q <= pick_kind_q;
      round_fixed_q <= pick_fixed_q;
      round_rounded_q <= {1'b0, pick_value_q} + (gigabit ? 17'd1 : 17'd19);
      scale_place_q <= round_place_q;
      scale_pair_q <= round_pair_q;
      scale_kind_q <= round_kind_q;
      scale_fixed_q <= round_fixed_q;
      scale_rounded_q <= round_rounded_q;
      scale_high_q <= ({15'd0, round_rounded_q} << 15) + ({15'd0, round_rounded_q} << 14)
                      + ({15'd0, round_rounded_q} << 11) + ({15'd0, round_rounded_q} << 10);
      scale_low_q <= ({8'd0, round_rounded_q} << 7) + ({8'd0, round_rounded_q} << 6)
                     + ({8'd0, round_rounded_q} << 3) + ({8'd0, round_rounded_q} << 2) + {8'd0, round_rounded_q};
      part_place_q <= scale_place_q;
      part_pair_q <= scale_pair_q;
      part_kind_q <= scale_kind_q;
      part_fixed_q <= scale_fixed_q;
      part_value_q <= gigabit ? scale_rounded_q[16:1] : {4'd0, product[31:20]};

      // Timestamp octets of word 2, until that word has been taken
      if (index_q <= 4'd2)
        assembly_q[0][31:0] <= {timestamp[7:0], timestamp[15:8], timestamp[23:16], timestamp[31:24]};
      for (int octet = 0; octet < 8; octet++) begin
        if (part_valid_q && (part_place_q[2:0] == 3'(octet)))
          assembly_q[part_place_q[3]][8 * octet +: 8] <= first_octet;
        if (part_valid_q && part_pair_q && (octet != 0) && (part_place_q[2:0] == 3'(octet - 1)))
          assembly_q[part_place_q[3]][8 * octet +: 8] <= second_octet;
      end
    end
  end

  // Word port, registered so that the framer's word select starts from flops. A taken
  // word is followed by one cycle without a word while the next one is registered. An
  // assembled REPORT word is already a flop and goes out directly, behind a registered
  // select. In the cycle after a take the selects may still be the old ones, but the
  // valid flag that they pick is clear then.
  logic [63:0] next_word;
  logic        word_valid_q;
  logic [63:0] word_q;

  assign next_word = (kind == KIND_OAM) ? oam_word : parallel_word;

  always_ff @(posedge clk) begin
    if (rst || start || word_take)
      word_valid_q <= 1'b0;
    else
      word_valid_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_q <= '0;
      assembled_q <= 1'b0;
      present_q <= 1'b0;
    end else begin
      word_q <= next_word;
      assembled_q <= (kind == KIND_REPORT) && (word_index >= 4'd2);
      present_q <= word_index[0];
    end
  end

  assign word_valid = assembled_q ? assembly_valid_q[present_q] : word_valid_q;
  assign word = assembled_q ? assembly_q[present_q] : word_q;

endmodule
