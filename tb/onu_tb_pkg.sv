// Line codes, checks and shared types of the Fossano-ONU testbench
package onu_tb_pkg;

  timeunit 1fs;
  timeprecision 1fs;

  typedef byte unsigned octets_t[$];

  // Block patterns of the upstream burst
  localparam logic [63:0] SYNC_PAYLOAD = 64'h4BEB_6F14_6AA3_0DF5;
  localparam logic [63:0] BURST_DELIMITER = 64'hD3A6_0E9C_27B1_5F48;
  localparam logic [63:0] END_DELIMITER = 64'h2C59_F163_D84E_A0B7;

  // Sync headers, header[0] first on the line
  localparam logic [1:0] HEADER_DATA = 2'b10;
  localparam logic [1:0] HEADER_CONTROL = 2'b01;

  // 64b/66b block types
  localparam byte unsigned TYPE_START = 8'h78;
  localparam byte unsigned TYPE_IDLE = 8'h1E;

  // 8b/10b control codes as {K, octet}
  localparam logic [8:0] K28_5 = {1'b1, 8'hBC};
  localparam logic [8:0] K27_7 = {1'b1, 8'hFB};
  localparam logic [8:0] K29_7 = {1'b1, 8'hFD};
  localparam logic [8:0] K23_7 = {1'b1, 8'hF7};
  localparam logic [8:0] D16_2 = {1'b0, 8'h50};

  // Timing of the line
  localparam int BLOCK_PS_10G = 6400;
  localparam int CODE_PS_1G = 8000;
  localparam int QUANTUM_PS = 16000;

  // MPCP
  localparam logic [47:0] MAC_CONTROL_ADDRESS = 48'h0180_C200_0001;
  localparam logic [15:0] MPCP_ETHERTYPE = 16'h8808;

  function automatic bit [31:0] crc32_update(bit [31:0] state, byte unsigned value);
    bit [31:0] next;
    next = state ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      if (next[0]) begin
        next = (next >> 1) ^ 32'hEDB8_8320;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  // FCS over octets [first, first+count), inverted as sent
  function automatic bit [31:0] crc32(octets_t data, int first, int count);
    bit [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      state = crc32_update(state, data[i]);
    end
    return ~state;
  endfunction

  function automatic byte unsigned crc8_preamble(byte unsigned sld, byte unsigned second,
                                                  byte unsigned third, byte unsigned llid_high,
                                                  byte unsigned llid_low);
    byte unsigned state;
    byte unsigned octets[5];
    octets[0] = sld;
    octets[1] = second;
    octets[2] = third;
    octets[3] = llid_high;
    octets[4] = llid_low;
    state = 8'h00;
    foreach (octets[k]) begin
      state = state ^ octets[k];
      for (int i = 0; i < 8; i++) begin
        if (state[0]) begin
          state = (state >> 1) ^ 8'hE0;
        end else begin
          state = state >> 1;
        end
      end
    end
    return state;
  endfunction

  // GF(2^8), field polynomial x^8 + x^4 + x^3 + x^2 + 1
  function automatic byte unsigned gf_multiply(byte unsigned a, byte unsigned b);
    bit [7:0] product;
    bit [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      if (shifted[7]) begin
        shifted = (shifted << 1) ^ 8'h1D;
      end else begin
        shifted = shifted << 1;
      end
    end
    return product;
  endfunction

  // Nonzero syndromes of a 248-octet codeword, first octet the x^247 term
  function automatic int rs_bad_syndromes(const ref byte unsigned codeword[248]);
    byte unsigned root;
    byte unsigned syndrome;
    int bad;
    bad = 0;
    root = 8'h01;
    for (int j = 0; j < 32; j++) begin
      syndrome = 8'h00;
      for (int i = 0; i < 248; i++) begin
        syndrome = gf_multiply(syndrome, root) ^ codeword[i];
      end
      if (syndrome != 8'h00) begin
        bad++;
      end
      root = gf_multiply(root, 8'h02);
    end
    return bad;
  endfunction

  // 8b/10b, code bit 0 (a) first on the line
  function automatic bit [5:0] code6(string text);
    bit [5:0] value;
    for (int i = 0; i < 6; i++) begin
      value[i] = (text[i] == "1");
    end
    return value;
  endfunction

  function automatic bit [3:0] code4(string text);
    bit [3:0] value;
    for (int i = 0; i < 4; i++) begin
      value[i] = (text[i] == "1");
    end
    return value;
  endfunction

  // 5b/6b for a negative running disparity, abcdei
  function automatic bit [5:0] code6_negative(int x);
    case (x)
      0: return code6("100111");
      1: return code6("011101");
      2: return code6("101101");
      3: return code6("110001");
      4: return code6("110101");
      5: return code6("101001");
      6: return code6("011001");
      7: return code6("111000");
      8: return code6("111001");
      9: return code6("100101");
      10: return code6("010101");
      11: return code6("110100");
      12: return code6("001101");
      13: return code6("101100");
      14: return code6("011100");
      15: return code6("010111");
      16: return code6("011011");
      17: return code6("100011");
      18: return code6("010011");
      19: return code6("110010");
      20: return code6("001011");
      21: return code6("101010");
      22: return code6("011010");
      23: return code6("111010");
      24: return code6("110011");
      25: return code6("100110");
      26: return code6("010110");
      27: return code6("110110");
      28: return code6("001110");
      29: return code6("101110");
      30: return code6("011110");
      default: return code6("101011");
    endcase
  endfunction

  function automatic int ones(bit [9:0] value, int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) begin
      count += value[i];
    end
    return count;
  endfunction

  // Encode one octet; returns {valid, code[9:0]} and updates the disparity (1 = positive)
  function automatic bit [10:0] encode_8b10b(bit control, byte unsigned value, inout bit disparity);
    int x;
    int y;
    bit [5:0] six;
    bit [3:0] four;
    bit alternate;
    x = int'(value) % 32;
    y = int'(value) / 32;
    if (control && !(x == 28 || (y == 7 && (x == 23 || x == 27 || x == 29 || x == 30)))) begin
      return 11'd0;
    end

    // 6b sub-block
    if (control && x == 28) begin
      six = code6("001111");
    end else begin
      six = code6_negative(x);
    end
    if (disparity && ones({4'd0, six}, 6) != 3) begin
      six = ~six;
    end
    if (disparity && x == 7 && !control) begin
      six = ~six;
    end
    if (ones({4'd0, six}, 6) > 3) begin
      disparity = 1'b1;
    end else if (ones({4'd0, six}, 6) < 3) begin
      disparity = 1'b0;
    end

    // 4b sub-block
    if (control) begin
      case (y)
        0: four = code4("1011");
        1: four = code4("0110");
        2: four = code4("1010");
        3: four = code4("1100");
        4: four = code4("1101");
        5: four = code4("0101");
        6: four = code4("1001");
        default: four = code4("0111");
      endcase
      if (disparity) begin
        four = ~four;
      end
    end else begin
      alternate = (!disparity && (x == 17 || x == 18 || x == 20))
                  || (disparity && (x == 11 || x == 13 || x == 14));
      case (y)
        0: four = code4("1011");
        1: four = code4("1001");
        2: four = code4("0101");
        3: four = code4("1100");
        4: four = code4("1101");
        5: four = code4("1010");
        6: four = code4("0110");
        default: four = alternate ? code4("0111") : code4("1110");
      endcase
      if (disparity && ones({6'd0, four}, 4) != 2) begin
        four = ~four;
      end
      if (disparity && y == 3) begin
        four = ~four;
      end
    end
    if (ones({6'd0, four}, 4) > 2) begin
      disparity = 1'b1;
    end else if (ones({6'd0, four}, 4) < 2) begin
      disparity = 1'b0;
    end
    return {1'b1, four, six};
  endfunction

  // Decoding table entry: {allowed at negative, allowed at positive, K, octet}
  typedef logic [10:0] decode_entry_t;

  function automatic void build_8b10b_table(ref decode_entry_t codes[1024]);
    bit [10:0] coded;
    bit disparity;
    foreach (codes[i]) begin
      codes[i] = '0;
    end
    for (int control = 0; control < 2; control++) begin
      for (int value = 0; value < 256; value++) begin
        for (int start = 0; start < 2; start++) begin
          disparity = start[0];
          coded = encode_8b10b(control[0], value[7:0], disparity);
          if (coded[10]) begin
            codes[coded[9:0]][7:0] = value[7:0];
            codes[coded[9:0]][8] = control[0];
            codes[coded[9:0]][9 + start] = 1'b1;
          end
        end
      end
    end
  endfunction

  // Octets of a 64-bit payload, octet 0 in bits 7:0
  function automatic byte unsigned payload_octet(logic [63:0] payload, int k);
    return payload[8*k +: 8];
  endfunction

  // Number of data octets in a terminate block, -1 for other types
  function automatic int terminate_octets(byte unsigned block_type);
    case (block_type)
      8'h87: return 0;
      8'h99: return 1;
      8'hAA: return 2;
      8'hB4: return 3;
      8'hCC: return 4;
      8'hD2: return 5;
      8'hE1: return 6;
      8'hFF: return 7;
      default: return -1;
    endcase
  endfunction

  // One frame decoded from an upstream burst
  class line_frame;
    int llid;
    bit preamble_ok;
    bit fcs_ok;
    octets_t octets;
    int position;
    longint start_fs;
    string problem;

    function new();
      llid = 0;
      preamble_ok = 1'b0;
      fcs_ok = 1'b0;
      position = 0;
      start_fs = 0;
      problem = "";
    endfunction
  endclass

  // One upstream burst as seen on sd_tx_data
  class line_burst;
    bit gigabit;
    longint rise_fs;
    longint fall_fs;
    longint first_bit_fs;
    int offset;
    int words;
    int sync_groups;
    bit delimiter_seen;
    bit end_seen;
    int trailing_bits;
    int codewords;
    int bad_codewords;
    line_frame frames[$];
    string problems[$];
    bit bits[$];

    function new();
      gigabit = 1'b0;
      rise_fs = 0;
      fall_fs = 0;
      first_bit_fs = 0;
      offset = -1;
      words = 0;
      sync_groups = 0;
      delimiter_seen = 1'b0;
      end_seen = 1'b0;
      trailing_bits = 0;
      codewords = 0;
      bad_codewords = 0;
    endfunction
  endclass

  // Big-endian field of an octet queue
  function automatic longint unsigned field(octets_t data, int first, int count);
    longint unsigned value;
    value = 0;
    for (int i = first; i < first + count; i++) begin
      value = (value << 8) | longint'(data[i]);
    end
    return value;
  endfunction

  // Takes of the framer, as the checker bound into the queue manager sees them. The bench
  // turns every queue left here into an error.
  bit take_checker_bound;
  longint queue_take_cycles;
  longint last_frame_takes;
  int empty_take_queues[$];

endpackage
