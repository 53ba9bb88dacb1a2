// MPCPDU parser on the downstream MAC clock.
// It captures the fields of a frame from mpcp_rx, checks them at the last word and flips
// result_toggle with the outcome, and it flips ts_toggle when the timestamp is complete.
// We pass events as toggles because this clock may stop right after a frame, which would
// leave a pulse high.
module onu_mpcp_parser (
  input  logic             clk,
  input  logic             rst,
  input  logic             rx_lock_core,
  input  logic             mpcp_rx_valid,
  input  logic [15:0]      mpcp_rx_data,
  input  logic             mpcp_rx_first,
  input  logic             mpcp_rx_last,
  input  logic             mpcp_rx_ok,
  input  logic             mpcp_rx_odd,
  input  logic [2:0]       mpcp_rx_link,
  input  logic [47:3]      cfg_mac_base,
  output logic             ts_toggle,
  output logic [31:0]      timestamp,
  output logic             result_toggle,
  output logic [1:0]       result_kind,
  output logic             result_own,
  output logic             result_link_zero,
  output logic [25:0][7:0] field_octets
);

  localparam logic [1:0] KIND_DISCARD = 2'd0;
  localparam logic [1:0] KIND_GATE = 2'd1;
  localparam logic [1:0] KIND_REGISTER = 2'd2;

  localparam int FIELD_FIRST_WORD = 10;
  localparam int FIELD_WORDS = 13;
  // 64 octets with the FCS
  localparam int FRAME_WORDS = 32;

  // Word position
  logic       in_frame;
  logic [5:0] next_index;
  logic [5:0] word_index;
  logic       take;

  assign take = mpcp_rx_valid & (mpcp_rx_first | in_frame);
  assign word_index = mpcp_rx_first ? 6'd0 : next_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      next_index <= 6'd0;
    end else if (!rx_lock_core) begin
      in_frame <= 1'b0;
    end else if (take) begin
      in_frame <= !mpcp_rx_last;
      if (word_index != 6'd63) begin
        next_index <= word_index + 6'd1;
      end
    end
  end

  // Header fields
  logic da_own;
  logic type_ok;
  logic is_gate;
  logic is_register;
  logic link_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      da_own <= 1'b0;
      type_ok <= 1'b0;
      is_gate <= 1'b0;
      is_register <= 1'b0;
      link_zero <= 1'b0;
      timestamp <= '0;
      ts_toggle <= 1'b0;
    end else if (take) begin
      case (word_index)
        6'd0: begin
          da_own <= mpcp_rx_data == cfg_mac_base[47:32];
          link_zero <= mpcp_rx_link == 3'd0;
        end
        6'd1: da_own <= da_own & (mpcp_rx_data == cfg_mac_base[31:16]);
        6'd2: da_own <= da_own & (mpcp_rx_data == {cfg_mac_base[15:3], 3'b000});
        6'd6: type_ok <= mpcp_rx_data == 16'h8808;
        6'd7: begin
          is_gate <= mpcp_rx_data == 16'h0002;
          is_register <= mpcp_rx_data == 16'h0005;
        end
        6'd8: timestamp[31:16] <= mpcp_rx_data;
        6'd9: begin
          timestamp[15:0] <= mpcp_rx_data;
          ts_toggle <= !ts_toggle;
        end
        default: begin
        end
      endcase
    end
  end

  // Field octets 20 to 45
  always_ff @(posedge clk) begin
    if (rst) begin
      field_octets <= '0;
    end else if (take) begin
      for (int word = 0; word < FIELD_WORDS; word++) begin
        if (int'(word_index) == FIELD_FIRST_WORD + word) begin
          field_octets[2 * word] <= mpcp_rx_data[15:8];
          field_octets[2 * word + 1] <= mpcp_rx_data[7:0];
        end
      end
    end
  end

  // Frame checks at the last word
  logic       length_ok;
  logic [2:0] grant_count;
  logic       discovery;
  logic       gate_ok;
  logic       register_ok;
  logic       frame_ok;

  assign length_ok = (word_index == 6'(FRAME_WORDS - 1)) & !mpcp_rx_odd;
  assign grant_count = field_octets[0][2:0];
  assign discovery = field_octets[0][3];
  assign gate_ok = (grant_count <= 3'd4) & (!discovery | (grant_count == 3'd1));
  assign register_ok = (field_octets[2] >= 8'd1) & (field_octets[2] <= 8'd4);
  assign frame_ok = length_ok & type_ok & ((is_gate & gate_ok) | (is_register & register_ok));

  always_ff @(posedge clk) begin
    if (rst) begin
      result_toggle <= 1'b0;
      result_kind <= KIND_DISCARD;
      result_own <= 1'b0;
      result_link_zero <= 1'b0;
    end else if (take & mpcp_rx_last & mpcp_rx_ok & rx_lock_core) begin
      result_toggle <= !result_toggle;
      result_own <= da_own;
      result_link_zero <= link_zero;
      if (!frame_ok) begin
        result_kind <= KIND_DISCARD;
      end else if (is_gate) begin
        result_kind <= KIND_GATE;
      end else begin
        result_kind <= KIND_REGISTER;
      end
    end
  end

endmodule
