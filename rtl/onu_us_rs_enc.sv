// RS(255,223) parity of the upstream codewords, two symbols a cycle.
// Scrambled payloads of the 27 data blocks of a codeword wait in a four-entry queue
// and go through the division four cycles a block. The parity stays valid until the
// framer has sent the four parity blocks and clears it for the next codeword.
module onu_us_rs_enc (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         push,
  input  logic [63:0]  push_data,
  output logic         push_ready,
  output logic         parity_ready,
  output logic [255:0] parity
);

  localparam int DATA_BLOCKS = 27;

  // Field arithmetic, x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index])
        product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // Generator (x - a^0)(x - a^1)...(x - a^31), coefficient of x^i in bits 8i+7:8i
  function automatic logic [263:0] generator_poly();
    logic [263:0] poly;
    logic [263:0] next;
    logic [7:0]   root;
    poly = 264'd1;
    root = 8'd1;
    for (int degree = 0; degree < 32; degree++) begin
      next = '0;
      for (int i = 0; i <= degree + 1; i++) begin
        logic [7:0] term;
        term = gf_mul(poly[8 * i +: 8], root);
        if (i > 0)
          term = term ^ poly[8 * (i - 1) +: 8];
        next[8 * i +: 8] = term;
      end
      poly = next;
      root = gf_mul(root, 8'd2);
    end
    return poly;
  endfunction

  localparam logic [263:0] GENERATOR = generator_poly();

  function automatic logic [255:0] divide_step(input logic [255:0] remainder, input logic [7:0] symbol);
    logic [7:0]   feedback;
    logic [255:0] result;
    feedback = symbol ^ remainder[255:248];
    result[7:0] = gf_mul(feedback, GENERATOR[7:0]);
    for (int i = 1; i < 32; i++)
      result[8 * i +: 8] = remainder[8 * (i - 1) +: 8] ^ gf_mul(feedback, GENERATOR[8 * i +: 8]);
    return result;
  endfunction

  // Two division steps are linear in the top two remainder symbols and the two data
  // symbols. Column c of the matrix is the remainder that input bit c alone adds, and
  // each remainder bit becomes one balanced XOR tree instead of two chained steps.
  function automatic logic [32*256-1:0] pair_matrix();
    logic [32*256-1:0] matrix;
    logic [31:0]       unit;
    logic [255:0]      column;
    matrix = '0;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      unit = 32'd1 << input_bit;
      column = divide_step(divide_step({unit[31:16], 240'd0}, unit[7:0]), unit[15:8]);
      for (int row = 0; row < 256; row++)
        matrix[32 * row + input_bit] = column[row];
    end
    return matrix;
  endfunction

  localparam logic [32*256-1:0] PAIR_MATRIX = pair_matrix();

  // Input queue
  logic [63:0] queue_mem [4];
  logic [1:0]  queue_rd_q;
  logic [1:0]  queue_wr_q;
  logic [2:0]  queue_count_q;
  logic        load;

  // Division
  logic [255:0] remainder_q;
  logic [63:0]  block_q;
  logic         busy_q;
  logic [1:0]   pair_q;
  logic [4:0]   blocks_q;
  logic [255:0] remainder_next;

  assign load = (!busy_q || (pair_q == 2'd3)) && (queue_count_q != 3'd0);
  assign push_ready = (queue_count_q != 3'd4);
  // The block shifts by two symbols a cycle, so the divider always takes bits 15:0.
  logic [31:0]  pair_input;
  logic [255:0] remainder_shifted;

  assign pair_input = {remainder_q[255:240], block_q[15:0]};
  assign remainder_shifted = {remainder_q[239:0], 16'd0};

  for (genvar row = 0; row < 256; row++) begin : g_pair
    assign remainder_next[row] = remainder_shifted[row] ^ (^(pair_input & PAIR_MATRIX[32 * row +: 32]));
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int entry = 0; entry < 4; entry++)
        queue_mem[entry] <= '0;
      queue_rd_q <= '0;
      queue_wr_q <= '0;
      queue_count_q <= '0;
      remainder_q <= '0;
      block_q <= '0;
      busy_q <= 1'b0;
      pair_q <= '0;
      blocks_q <= '0;
    end else begin
      // The free entry at the write pointer follows push_data, so push only moves the pointer.
      if (queue_count_q != 3'd4)
        queue_mem[queue_wr_q] <= push_data;
      if (push)
        queue_wr_q <= queue_wr_q + 2'd1;
      if (load)
        queue_rd_q <= queue_rd_q + 2'd1;
      queue_count_q <= queue_count_q + {2'd0, push} - {2'd0, load};

      if (busy_q) begin
        remainder_q <= remainder_next;
        pair_q <= pair_q + 2'd1;
        block_q <= {16'd0, block_q[63:16]};
      end
      if (busy_q && (pair_q == 2'd3))
        blocks_q <= blocks_q + 5'd1;
      if (load) begin
        block_q <= queue_mem[queue_rd_q];
        busy_q <= 1'b1;
      end else if (pair_q == 2'd3) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign parity_ready = (blocks_q == 5'(DATA_BLOCKS));

  // Parity octet k of block j is the coefficient of x^(31-8j-k).
  for (genvar symbol = 0; symbol < 32; symbol++) begin : g_parity
    assign parity[8 * symbol +: 8] = remainder_q[8 * (31 - symbol) +: 8];
  end

endmodule
