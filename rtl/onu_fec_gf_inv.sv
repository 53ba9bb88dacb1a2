// GF(2^8) inverse in the tower basis, with the inverse of zero taken as zero
module onu_fec_gf_inv
  import onu_fec_pkg::*;
(
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  // GF(16) inverse, by its defining property, evaluated at elaboration
  function automatic logic [63:0] nibble_inverse_table();
    logic [63:0] table_bits;
    table_bits = '0;
    for (int a = 1; a < 16; a++)
      for (int b = 1; b < 16; b++)
        if (nibble_mul(4'(a), 4'(b)) == 4'h1)
          table_bits[4*a +: 4] = 4'(b);
    return table_bits;
  endfunction

  localparam logic [63:0] NIBBLE_INVERSE = nibble_inverse_table();

  // The conjugate hi * y + (hi + lo) times the value is its norm hi^2 * 9 + hi * lo + lo^2,
  // which lies in GF(16), so only a GF(16) inverse is needed.
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;

  assign high = value[7:4];
  assign low = value[3:0];
  assign norm = nibble_mul(nibble_mul(high, high), 4'h9) ^ nibble_mul(high, low) ^ nibble_mul(low, low);
  assign norm_inverse = NIBBLE_INVERSE[4*norm +: 4];
  assign inverse = {nibble_mul(high, norm_inverse), nibble_mul(high ^ low, norm_inverse)};

endmodule
