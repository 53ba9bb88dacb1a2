// RS(255,223) code sizes and GF(2^8) arithmetic of the decoder.
// Inside the decoder a field element is held in a tower basis, hi * y + lo with hi and lo
// in GF(16) = GF(2)[x]/(x^4 + x + 1) and y^2 = y + 9, because its multiplier needs 48 AND
// gates instead of 64. Octets from the line (polynomial basis, x^8 + x^4 + x^3 + x^2 + 1)
// are converted on the way in and corrections on the way out; both maps are linear.
package onu_fec_pkg;

  localparam int CORRECTABLE = 16;
  localparam int SYNDROMES = 32;
  localparam int DATA_BLOCKS = 27;
  localparam int CODEWORD_BLOCKS = 31;
  localparam int BLOCK_OCTETS = 8;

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

  // The line's alpha in the tower basis: the smallest root of x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] find_alpha();
    logic [7:0] square;
    logic [7:0] fourth;
    logic [7:0] value;
    for (int candidate = 2; candidate < 256; candidate++) begin
      square = gf_mul(8'(candidate), 8'(candidate));
      fourth = gf_mul(square, square);
      value = gf_mul(fourth, fourth) ^ fourth ^ gf_mul(square, 8'(candidate)) ^ square ^ 8'h01;
      if (value == 8'h00)
        return 8'(candidate);
    end
    return 8'h00;
  endfunction

  localparam logic [7:0] ALPHA = find_alpha();

  // alpha^0 .. alpha^254, packed by exponent
  function automatic logic [8*255-1:0] power_table();
    logic [8*255-1:0] powers;
    logic [7:0] value;
    value = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      powers[8*exponent +: 8] = value;
      value = gf_mul(value, ALPHA);
    end
    return powers;
  endfunction

  localparam logic [8*255-1:0] POWERS = power_table();

  // alpha^exponent for any integer exponent, evaluated at elaboration
  function automatic logic [7:0] gf_alpha_power(input int exponent);
    return POWERS[8*(((exponent % 255) + 255) % 255) +: 8];
  endfunction

  // Basis change matrices, one column a bit
  function automatic logic [63:0] octet_columns();
    logic [63:0] columns;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      columns[8*bit_index +: 8] = gf_alpha_power(bit_index);
    return columns;
  endfunction

  localparam logic [63:0] FROM_OCTET = octet_columns();

  function automatic logic [7:0] gf_from_octet(input logic [7:0] octet);
    logic [7:0] element;
    element = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (octet[bit_index])
        element = element ^ FROM_OCTET[8*bit_index +: 8];
    return element;
  endfunction

  function automatic logic [63:0] element_columns();
    logic [63:0] columns;
    logic [7:0] element;
    columns = '0;
    for (int octet = 1; octet < 256; octet++) begin
      element = gf_from_octet(8'(octet));
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (element == 8'(1 << bit_index))
          columns[8*bit_index +: 8] = 8'(octet);
    end
    return columns;
  endfunction

  localparam logic [63:0] TO_OCTET = element_columns();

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
