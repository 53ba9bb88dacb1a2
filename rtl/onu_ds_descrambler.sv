// Self-synchronizing descrambler x^58 + x^39 + 1, one block a cycle
module onu_ds_descrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_restart,
  input  logic [1:0]  in_header,
  input  logic [63:0] in_payload,
  output logic        out_valid,
  output logic        out_restart,
  output logic [1:0]  out_header,
  output logic [63:0] out_payload
);

  // Last 58 scrambled bits, oldest in bit 0
  logic [57:0]  history;
  logic [121:0] line_bits;
  logic [63:0]  plain;

  assign line_bits = {in_payload, history};

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++)
      plain[bit_index] = line_bits[bit_index + 58] ^ line_bits[bit_index + 19] ^ line_bits[bit_index];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history <= '0;
      out_valid <= 1'b0;
      out_restart <= 1'b0;
      out_header <= 2'b00;
      out_payload <= '0;
    end else begin
      out_valid <= in_valid && !clear;
      if (in_valid) begin
        history <= in_payload[63:6];
        out_restart <= in_restart;
        out_header <= in_header;
        out_payload <= plain;
      end
    end
  end

endmodule
