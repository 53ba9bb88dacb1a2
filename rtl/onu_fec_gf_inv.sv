// GF(2^8) inverse by table, with the inverse of zero taken as zero
module onu_fec_gf_inv
  import onu_fec_pkg::*;
(
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  // inverse(alpha^k) = alpha^-k
  function automatic logic [2047:0] inverse_table();
    logic [2047:0] table_bits;
    table_bits = '0;
    for (int k = 0; k < 255; k++)
      table_bits[8*gf_alpha_power(k) +: 8] = gf_alpha_power(-k);
    return table_bits;
  endfunction

  localparam logic [2047:0] INVERSE = inverse_table();

  assign inverse = INVERSE[8*value +: 8];

endmodule
