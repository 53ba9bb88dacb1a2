// Downstream MAC constants and CRC functions
package onu_ds_pkg;

  // Line formats
  localparam logic [7:0]  TYPE_START = 8'h78;
  localparam logic [7:0]  PREAMBLE_OCTET = 8'h55;
  localparam logic [7:0]  SLD_OCTET = 8'hD5;
  localparam logic [47:0] MAC_CONTROL_GROUP = 48'h0180C2000001;
  localparam logic [47:0] SLOW_PROTOCOLS_GROUP = 48'h0180C2000002;
  localparam logic [15:0] ETHERTYPE_MPCP = 16'h8808;
  localparam logic [15:0] ETHERTYPE_SLOW = 16'h8809;
  localparam logic [7:0]  SUBTYPE_OAM = 8'h03;

  // CRC polynomials, bit 0 first
  localparam logic [7:0]  CRC8_POLY = 8'hE0;
  localparam logic [31:0] CRC32_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC32_INIT = 32'hFFFFFFFF;

  // Register value after a frame and its own FCS have been shifted in
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB20E3;

  // Octet count of a terminate block, valid only with is_terminate
  function automatic logic [2:0] terminate_octets(input logic [7:0] block_type);
    logic [2:0] octets;
    octets = 3'd0;
    case (block_type)
      8'h99: octets = 3'd1;
      8'hAA: octets = 3'd2;
      8'hB4: octets = 3'd3;
      8'hCC: octets = 3'd4;
      8'hD2: octets = 3'd5;
      8'hE1: octets = 3'd6;
      8'hFF: octets = 3'd7;
      default: octets = 3'd0;
    endcase
    return octets;
  endfunction

  function automatic logic is_terminate(input logic [7:0] block_type);
    logic result;
    case (block_type)
      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: result = 1'b1;
      default: result = 1'b0;
    endcase
    return result;
  endfunction

  // CRC matrices
  // The CRCs are written as constant XOR matrices, one row per register bit, formed at
  // elaboration by running the serial algorithm on bit masks. A serial description
  // maps to XOR chains far too deep for the cycle, a matrix row to a balanced tree.

  // Preamble CRC-8 over SLD to LLID[7:0]: row b selects the input bits of result bit b
  function automatic logic [8*40-1:0] crc8_rows();
    logic [39:0]      state [8];
    logic [39:0]      dropped;
    logic [8*40-1:0]  rows;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      state[bit_index] = '0;
    for (int octet = 0; octet < 5; octet++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++)
        state[bit_index] = state[bit_index] ^ (40'(1) << (8*octet + bit_index));
      for (int shift = 0; shift < 8; shift++) begin
        dropped = state[0];
        for (int bit_index = 0; bit_index < 7; bit_index++)
          state[bit_index] = state[bit_index + 1];
        state[7] = '0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          if (CRC8_POLY[bit_index])
            state[bit_index] = state[bit_index] ^ dropped;
        end
      end
    end
    for (int bit_index = 0; bit_index < 8; bit_index++)
      rows[40*bit_index +: 40] = state[bit_index];
    return rows;
  endfunction

  // CRC-32 after data_bits more bits: bits 63:0 of a row select data, bits 95:64 the
  // old register
  function automatic logic [32*96-1:0] crc32_rows(input int data_bits);
    logic [95:0]      state [32];
    logic [95:0]      feedback;
    logic [32*96-1:0] rows;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      state[bit_index] = 96'(1) << (64 + bit_index);
    for (int data_index = 0; data_index < data_bits; data_index++) begin
      feedback = state[0] ^ (96'(1) << data_index);
      for (int bit_index = 0; bit_index < 31; bit_index++)
        state[bit_index] = state[bit_index + 1];
      state[31] = '0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (CRC32_POLY[bit_index])
          state[bit_index] = state[bit_index] ^ feedback;
      end
    end
    for (int bit_index = 0; bit_index < 32; bit_index++)
      rows[96*bit_index +: 96] = state[bit_index];
    return rows;
  endfunction

  localparam logic [8*40-1:0]  CRC8_ROWS = crc8_rows();
  localparam logic [32*96-1:0] CRC32_ROWS8 = crc32_rows(8);
  localparam logic [32*96-1:0] CRC32_ROWS16 = crc32_rows(16);
  localparam logic [32*96-1:0] CRC32_ROWS32 = crc32_rows(32);
  localparam logic [32*96-1:0] CRC32_ROWS64 = crc32_rows(64);

  // Preamble CRC-8, first octet in bits 7:0
  function automatic logic [7:0] crc8_preamble(input logic [39:0] octets);
    logic [7:0] result;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      result[bit_index] = ^(CRC8_ROWS[40*bit_index +: 40] & octets);
    return result;
  endfunction

  function automatic logic [31:0] crc32_apply(input logic [32*96-1:0] rows, input logic [31:0] state, input logic [63:0] data);
    logic [31:0] result;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      result[bit_index] = ^(rows[96*bit_index +: 96] & {state, data});
    return result;
  endfunction

  // CRC-32 register after 1, 2, 4 or 8 octets, first octet in bits 7:0
  function automatic logic [31:0] crc32_update8(input logic [31:0] state, input logic [7:0] data);
    return crc32_apply(CRC32_ROWS8, state, {56'd0, data});
  endfunction

  function automatic logic [31:0] crc32_update16(input logic [31:0] state, input logic [15:0] data);
    return crc32_apply(CRC32_ROWS16, state, {48'd0, data});
  endfunction

  function automatic logic [31:0] crc32_update32(input logic [31:0] state, input logic [31:0] data);
    return crc32_apply(CRC32_ROWS32, state, {32'd0, data});
  endfunction

  function automatic logic [31:0] crc32_update64(input logic [31:0] state, input logic [63:0] data);
    return crc32_apply(CRC32_ROWS64, state, data);
  endfunction

endpackage
