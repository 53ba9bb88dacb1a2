// 8b/10b code of one octet, code bit 0 (a) first on the line
module onu_tx_pcs_enc8b10b (
  input  logic       control,
  input  logic [7:0] octet,
  input  logic       rd_in,
  output logic [9:0] code,
  output logic       rd_out
);

  logic [4:0] low;
  logic [2:0] high;

  assign low = octet[4:0];
  assign high = octet[7:5];

  // 5b/6b, running disparity negative, abcdei with a in bit 5
  logic [5:0] six_negative;

  always_comb begin
    case (low)
      5'd0:    six_negative = 6'b100111;
      5'd1:    six_negative = 6'b011101;
      5'd2:    six_negative = 6'b101101;
      5'd3:    six_negative = 6'b110001;
      5'd4:    six_negative = 6'b110101;
      5'd5:    six_negative = 6'b101001;
      5'd6:    six_negative = 6'b011001;
      5'd7:    six_negative = 6'b111000;
      5'd8:    six_negative = 6'b111001;
      5'd9:    six_negative = 6'b100101;
      5'd10:   six_negative = 6'b010101;
      5'd11:   six_negative = 6'b110100;
      5'd12:   six_negative = 6'b001101;
      5'd13:   six_negative = 6'b101100;
      5'd14:   six_negative = 6'b011100;
      5'd15:   six_negative = 6'b010111;
      5'd16:   six_negative = 6'b011011;
      5'd17:   six_negative = 6'b100011;
      5'd18:   six_negative = 6'b010011;
      5'd19:   six_negative = 6'b110010;
      5'd20:   six_negative = 6'b001011;
      5'd21:   six_negative = 6'b101010;
      5'd22:   six_negative = 6'b011010;
      5'd23:   six_negative = 6'b111010;
      5'd24:   six_negative = 6'b110011;
      5'd25:   six_negative = 6'b100110;
      5'd26:   six_negative = 6'b010110;
      5'd27:   six_negative = 6'b110110;
      5'd28:   six_negative = control ? 6'b001111 : 6'b001110;
      5'd29:   six_negative = 6'b101110;
      5'd30:   six_negative = 6'b011110;
      default: six_negative = 6'b101011;
    endcase
  end

  // These codes have four ones in the negative form and flip the disparity.
  // D.07 is balanced but still alternates with the disparity.
  logic six_unbalanced;
  logic six_invert;
  logic rd_middle;
  logic [5:0] six;

  always_comb begin
    case (low)
      5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23: six_unbalanced = 1'b1;
      5'd24, 5'd27, 5'd29, 5'd30, 5'd31:                six_unbalanced = 1'b1;
      5'd28:                                            six_unbalanced = control;
      default:                                          six_unbalanced = 1'b0;
    endcase
  end

  assign six_invert = rd_in && (six_unbalanced || (six_negative == 6'b111000));
  assign six = six_invert ? ~six_negative : six_negative;
  assign rd_middle = rd_in ^ six_unbalanced;

  // 3b/4b, running disparity negative, fghj with f in bit 3
  logic       use_alternate;
  logic [3:0] four_negative;

  assign use_alternate = control
                         || (!rd_middle && ((low == 5'd17) || (low == 5'd18) || (low == 5'd20)))
                         || (rd_middle && ((low == 5'd11) || (low == 5'd13) || (low == 5'd14)));

  always_comb begin
    case (high)
      3'd0:    four_negative = 4'b1011;
      3'd1:    four_negative = 4'b1001;
      3'd2:    four_negative = 4'b0101;
      3'd3:    four_negative = 4'b1100;
      3'd4:    four_negative = 4'b1101;
      3'd5:    four_negative = 4'b1010;
      3'd6:    four_negative = 4'b0110;
      default: four_negative = use_alternate ? 4'b0111 : 4'b1110;
    endcase
  end

  // Control codes also invert the balanced x.1, x.2, x.5 and x.6 forms after a
  // negative 6b sub-block, which keeps the comma of K28.5 in both disparities.
  logic four_unbalanced;
  logic four_alternates;
  logic four_invert;
  logic [3:0] four;

  assign four_unbalanced = (high == 3'd0) || (high == 3'd4) || (high == 3'd7);
  assign four_alternates = four_unbalanced || (high == 3'd3);
  assign four_invert = rd_middle ? four_alternates : (control && !four_alternates);
  assign four = four_invert ? ~four_negative : four_negative;

  // Line order
  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++)
      code[bit_index] = six[5 - bit_index];
    for (int bit_index = 0; bit_index < 4; bit_index++)
      code[6 + bit_index] = four[3 - bit_index];
  end

  assign rd_out = rd_middle ^ four_unbalanced;

endmodule
