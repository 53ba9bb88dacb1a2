// Block type, preamble and LLID check, address and EtherType flags of a descrambled block
module onu_ds_classify
  import onu_pkg::*;
  import onu_ds_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_restart,
  input  logic [1:0]  in_header,
  input  logic [63:0] in_payload,
  // The low three bits of the base address and BROADCAST (bit 17 of an entry) take
  // no part in the match.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] cfg_mac_base,
  input  logic [LLID_ENTRIES*LLID_ENTRY_WIDTH-1:0] llid_table,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        out_valid,
  output logic        out_restart,
  output logic [63:0] out_payload,
  output logic        out_data,
  output logic        out_start,
  output logic        out_terminate,
  output logic [2:0]  out_octets,
  output logic        out_preamble_ok,
  output logic [2:0]  out_link,
  output logic        out_da_mpcp,
  output logic        out_da_oam,
  output logic        out_ether_mpcp,
  output logic        out_ether_oam
);

  // Octets in line order
  logic [7:0] octet [8];

  always_comb begin
    for (int index = 0; index < 8; index++)
      octet[index] = in_payload[8*index +: 8];
  end

  // Block kind
  logic is_data;
  logic is_control;
  logic is_start;
  logic is_end;

  assign is_data = (in_header == 2'b10);
  assign is_control = (in_header == 2'b01);
  assign is_start = is_control && (octet[0] == TYPE_START);
  assign is_end = is_control && is_terminate(octet[0]);

  // Preamble and CRC-8
  logic       preamble_good;
  logic [7:0] crc8;

  assign crc8 = crc8_preamble(in_payload[55:16]);
  assign preamble_good = (octet[1] == PREAMBLE_OCTET) && (octet[2] == SLD_OCTET) && (octet[3] == PREAMBLE_OCTET) && (octet[4] == PREAMBLE_OCTET) && (crc8 == octet[7]);

  // LLID lookup, lowest matching entry wins
  logic [15:0] llid;
  logic        llid_hit;
  logic [2:0]  llid_index;

  assign llid = {octet[5], octet[6]};

  always_comb begin
    llid_hit = 1'b0;
    llid_index = 3'd0;
    for (int entry = LLID_ENTRIES - 1; entry >= 0; entry--) begin
      if (llid_table[LLID_ENTRY_WIDTH*entry + 16] && (llid_table[LLID_ENTRY_WIDTH*entry +: 16] == llid)) begin
        llid_hit = 1'b1;
        llid_index = 3'(entry);
      end
    end
  end

  // Destination address of a first data block
  logic [47:0] destination;
  logic        own_address;

  assign destination = {octet[0], octet[1], octet[2], octet[3], octet[4], octet[5]};
  assign own_address = (destination[47:3] == cfg_mac_base[47:3]);

  // EtherType and subtype of a second data block
  logic [15:0] ether_type;

  assign ether_type = {octet[4], octet[5]};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_restart <= 1'b0;
      out_payload <= '0;
      out_data <= 1'b0;
      out_start <= 1'b0;
      out_terminate <= 1'b0;
      out_octets <= 3'd0;
      out_preamble_ok <= 1'b0;
      out_link <= 3'd0;
      out_da_mpcp <= 1'b0;
      out_da_oam <= 1'b0;
      out_ether_mpcp <= 1'b0;
      out_ether_oam <= 1'b0;
    end else begin
      out_valid <= in_valid && !clear;
      if (in_valid) begin
        out_restart <= in_restart;
        out_payload <= in_payload;
        out_data <= is_data;
        out_start <= is_start;
        out_terminate <= is_end;
        out_octets <= terminate_octets(octet[0]);
        out_preamble_ok <= preamble_good && llid_hit;
        out_link <= llid_index;
        out_da_mpcp <= (destination == MAC_CONTROL_GROUP) || own_address;
        out_da_oam <= (destination == SLOW_PROTOCOLS_GROUP);
        out_ether_mpcp <= (ether_type == ETHERTYPE_MPCP);
        out_ether_oam <= (ether_type == ETHERTYPE_SLOW) && (octet[6] == SUBTYPE_OAM);
      end
    end
  end

endmodule
