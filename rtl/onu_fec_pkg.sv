// RS(255,223) code sizes and GF(2^8) arithmetic of the decoder
package onu_fec_pkg;

  localparam int CORRECTABLE = 16;
  localparam int SYNDROMES = 32;
  localparam int DATA_BLOCKS = 27;
  localparam int CODEWORD_BLOCKS = 31;
  localparam int BLOCK_OCTETS = 8;

  // Inside the decoder a field element is held in a tower basis, hi * y + lo with hi and lo
  // in GF(16) = GF(2)[x]/(x^4 + x + 1) and y^2 = y + 9, because its multiplier needs 48 AND
  // gates instead of 64. Octets from the line (polynomial basis, x^8 + x^4 + x^3 + x^2 + 1)
  // are converted on the way in and corrections on the way out, and both maps are linear.

  // GF(16) product
  function automatic logic [3:0] nibble_mul(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] term [4];
    logic [3:0] shifted;
    shifted = b;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      term[bit_index] = a[bit_index] ? shifted : 4'h0;
      shifted = {shifted[2:0], 1'b0} ^ (shifted[3] ? 4'h3 : 4'h0);
    end
    return (term[0] ^ term[1]) ^ (term[2] ^ term[3]);
  endfunction

  // Karatsuba product in the tower basis
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] middle;
    high = nibble_mul(a[7:4], b[7:4]);
    low = nibble_mul(a[3:0], b[3:0]);
    middle = nibble_mul(a[7:4] ^ a[3:0], b[7:4] ^ b[3:0]);
    return {middle ^ low, low ^ nibble_mul(high, 4'h9)};
  endfunction

  // The line's alpha in the tower basis, the smallest root there of x^8 + x^4 + x^3 + x^2 + 1.
  // It is a literal because simulators evaluate a searched constant again at every use.
  localparam logic [7:0] ALPHA = 8'h2D;

  // alpha^exponent for any integer exponent by square and multiply, evaluated at elaboration
  function automatic logic [7:0] gf_alpha_power(input int exponent);
    logic [7:0] value;
    logic [7:0] base;
    int reduced;
    reduced = ((exponent % 255) + 255) % 255;
    value = 8'h01;
    base = ALPHA;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (reduced[bit_index])
        value = gf_mul(value, base);
      base = gf_mul(base, base);
    end
    return value;
  endfunction

  // Basis changes, one matrix column a bit. An octet's bit i stands for alpha^i, and the
  // octet map follows alpha^k in both bases at once until it meets each unit element.
  function automatic logic [63:0] element_columns();
    logic [63:0] columns;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      columns[8*bit_index +: 8] = gf_alpha_power(bit_index);
    return columns;
  endfunction

  function automatic logic [63:0] octet_columns();
    logic [63:0] columns;
    logic [7:0] element;
    logic [7:0] octet;
    columns = '0;
    element = 8'h01;
    octet = 8'h01;
    for (int k = 0; k < 255; k++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (element == 8'(1 << bit_index))
          columns[8*bit_index +: 8] = octet;
      element = gf_mul(element, ALPHA);
      octet = {octet[6:0], 1'b0} ^ (octet[7] ? 8'h1D : 8'h00);
    end
    return columns;
  endfunction

  localparam logic [63:0] FROM_OCTET = element_columns();
  localparam logic [63:0] TO_OCTET = octet_columns();

  function automatic logic [7:0] gf_from_octet(input logic [7:0] octet);
    logic [7:0] element;
    element = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (octet[bit_index])
        element = element ^ FROM_OCTET[8*bit_index +: 8];
    return element;
  endfunction

  function automatic logic [7:0] gf_to_octet(input logic [7:0] element);
    logic [7:0] octet;
    octet = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (element[bit_index])
        octet = octet ^ TO_OCTET[8*bit_index +: 8];
    return octet;
  endfunction

  // A block of 8 octets takes ceil(8 / symbols) cycles, the last one possibly short
  function automatic int block_cycles(input int symbols);
    return (BLOCK_OCTETS + symbols - 1) / symbols;
  endfunction

  function automatic int last_cycle_octets(input int symbols);
    return BLOCK_OCTETS - symbols * (block_cycles(symbols) - 1);
  endfunction

endpackage
