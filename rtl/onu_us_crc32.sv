// Frame check sequence of the upstream frames, eight octets a cycle.
// Words are registered on the way in, because they come straight from the bank read mux.
// A last word with fewer than eight octets goes through one octet a cycle.
module onu_us_crc32 (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        push,
  input  logic [63:0] data,
  input  logic [3:0]  count,
  output logic        ready,
  output logic [31:0] fcs
);

  // Bit-serial reference, used only to build the XOR matrices below
  function automatic logic [31:0] crc_bits(input logic [31:0] state, input logic [63:0] bits,
                                           input int width);
    logic [31:0] result;
    result = state;
    for (int bit_index = 0; bit_index < width; bit_index++)
      result = (result >> 1) ^ ({32{result[0] ^ bits[bit_index]}} & 32'hEDB8_8320);
    return result;
  endfunction

  // Row r of a matrix selects the {data, state} bits whose XOR is bit r of the next state.
  // Written as one reduction a bit, each becomes a balanced XOR tree.
  function automatic logic [32*96-1:0] crc_matrix(input int width);
    logic [32*96-1:0] matrix;
    logic [95:0]      unit;
    logic [31:0]      column;
    matrix = '0;
    for (int input_bit = 0; input_bit < 96; input_bit++) begin
      unit = 96'd1 << input_bit;
      column = crc_bits(unit[31:0], unit[95:32], width);
      for (int row = 0; row < 32; row++)
        matrix[96 * row + input_bit] = column[row];
    end
    return matrix;
  endfunction

  localparam logic [32*96-1:0] MATRIX_64 = crc_matrix(64);
  localparam logic [32*96-1:0] MATRIX_8 = crc_matrix(8);

  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [3:0]  in_count_q;
  logic [31:0] state_q;
  logic [55:0] octets_q;
  logic [2:0]  left_q;
  logic [31:0] next_64;
  logic [31:0] next_8;
  logic [7:0]  octet;
  logic [2:0]  left_next;
  logic        ready_q;

  assign octet = (left_q != 3'd0) ? octets_q[7:0] : in_data_q[7:0];

  for (genvar row = 0; row < 32; row++) begin : g_row
    assign next_64[row] = ^({in_data_q, state_q} & MATRIX_64[96 * row +: 96]);
    assign next_8[row] = ^({56'd0, octet, state_q} & MATRIX_8[96 * row +: 96]);
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      in_valid_q <= 1'b0;
      in_data_q <= '0;
      in_count_q <= '0;
    end else begin
      // Word and count are used only while in_valid_q is set, so they load in every cycle.
      in_valid_q <= push;
      in_data_q <= data;
      in_count_q <= count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      state_q <= '1;
      octets_q <= '0;
      left_q <= '0;
    end else if (left_q != 3'd0) begin
      state_q <= next_8;
      octets_q <= {8'd0, octets_q[55:8]};
      left_q <= left_q - 3'd1;
    end else if (in_valid_q) begin
      if (in_count_q == 4'd8) begin
        state_q <= next_64;
      end else begin
        state_q <= next_8;
        octets_q <= in_data_q[63:8];
        left_q <= 3'(in_count_q - 4'd1);
      end
    end
  end

  // A full word may follow a full word in the next cycle; a short one ends the frame.
  // ready is registered from the next state, so the framer sees a flop.
  always_comb begin
    left_next = left_q;
    if (left_q != 3'd0)
      left_next = left_q - 3'd1;
    else if (in_valid_q && (in_count_q != 4'd8))
      left_next = 3'(in_count_q - 4'd1);
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      ready_q <= 1'b1;
    else
      ready_q <= (left_next == 3'd0) && !(push && (count != 4'd8));
  end

  assign ready = ready_q;
  assign fcs = ~state_q;

endmodule
