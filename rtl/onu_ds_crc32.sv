// Frame check of the downstream MAC. Data blocks update the CRC-32 register eight
// octets at a time. The 0 to 7 octets of a terminate block then pass three stages
// that take four, two and one octet, and the register is compared with the residue
// of a good frame. The verdict is held until the word pipeline takes it.
module onu_ds_crc32
  import onu_ds_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        block_valid,
  input  logic        block_first,
  input  logic        tail_valid,
  input  logic [2:0]  tail_octets,
  input  logic [63:0] payload,
  input  logic        verdict_take,
  output logic        verdict_ready,
  output logic        verdict_good,
  output logic        busy
);

  // Whole data blocks
  // Both the running and the first-block update are formed, so the frame state that
  // picks one only drives the last mux.
  logic [31:0] frame_crc;
  logic [31:0] continued_crc;
  logic [31:0] started_crc;

  assign continued_crc = crc32_update64(frame_crc, payload);
  assign started_crc = crc32_update64(CRC32_INIT, payload);

  always_ff @(posedge clk) begin
    if (rst)
      frame_crc <= CRC32_INIT;
    else if (block_valid)
      frame_crc <= block_first ? started_crc : continued_crc;
  end

  // Terminate block, four octets
  // The type octet is bits 7:0, so the data octets start at bit 8.
  logic        four_valid;
  logic [31:0] four_crc;
  logic [23:0] four_rest;
  logic [1:0]  four_octets;

  always_ff @(posedge clk) begin
    if (rst) begin
      four_valid <= 1'b0;
      four_crc <= '0;
      four_rest <= '0;
      four_octets <= 2'd0;
    end else begin
      four_valid <= tail_valid;
      if (tail_valid) begin
        four_octets <= tail_octets[1:0];
        if (tail_octets[2]) begin
          four_crc <= crc32_update32(frame_crc, payload[39:8]);
          four_rest <= payload[63:40];
        end else begin
          four_crc <= frame_crc;
          four_rest <= payload[31:8];
        end
      end
    end
  end

  // Two octets
  logic        two_valid;
  logic [31:0] two_crc;
  logic [7:0]  two_rest;
  logic        two_octet;

  always_ff @(posedge clk) begin
    if (rst) begin
      two_valid <= 1'b0;
      two_crc <= '0;
      two_rest <= '0;
      two_octet <= 1'b0;
    end else begin
      two_valid <= four_valid;
      if (four_valid) begin
        two_octet <= four_octets[0];
        if (four_octets[1]) begin
          two_crc <= crc32_update16(four_crc, four_rest[15:0]);
          two_rest <= four_rest[23:16];
        end else begin
          two_crc <= four_crc;
          two_rest <= four_rest[7:0];
        end
      end
    end
  end

  // One octet and the residue
  logic [31:0] final_crc;

  assign final_crc = two_octet ? crc32_update8(two_crc, two_rest) : two_crc;

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_ready <= 1'b0;
      verdict_good <= 1'b0;
    end else if (two_valid) begin
      verdict_ready <= 1'b1;
      verdict_good <= (final_crc == CRC32_RESIDUE);
    end else if (verdict_take) begin
      verdict_ready <= 1'b0;
    end
  end

  assign busy = four_valid || two_valid || verdict_ready;

endmodule
