// Transmit PCS: read side of the transmit crossing, burst framing and the line gearbox.
// Between bursts we look for a first-of-burst entry and start the synchronization pattern
// as soon as it is held. A burst is a run of units, 66-bit blocks (10G) or four 8b/10b
// codes of 40 bits (1G), that the gearbox packs into the line words with no gap, from
// bit 0 of the word in which sd_tx_burst_en rises. It ends after its last
// entry, or at once with the end pattern when the crossing runs empty or is flushed.
module onu_tx_pcs
  import onu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 flush,
  input  logic                 cfg_us_1g,
  input  logic [15:0]          cfg_sync_blocks,
  input  logic [4:0]           fifo_wptr_gray,
  output logic [4:0]           fifo_rptr_gray,
  output logic [3:0]           fifo_raddr,
  input  logic [TXF_WIDTH-1:0] fifo_rdata,
  output logic [31:0]          sd_tx_data,
  output logic                 sd_tx_burst_en
);

  // Line patterns
  localparam logic [1:0]  CONTROL_HEADER = 2'b01;
  localparam logic [63:0] SYNC_PAYLOAD = 64'h4BEB_6F14_6AA3_0DF5;
  localparam logic [63:0] DELIMITER_PAYLOAD = 64'hD3A6_0E9C_27B1_5F48;
  localparam logic [63:0] END_PAYLOAD = 64'h2C59_F163_D84E_A0B7;

  // 1G code groups as {control, octet}, code 0 in the low bits
  // Sync is K28.5 D16.2 K28.5 D16.2, and the end is /T/ /R/ /R/ /R/.
  localparam logic [35:0] SYNC_CODES = {9'h050, 9'h1BC, 9'h050, 9'h1BC};
  localparam logic [35:0] END_CODES = {9'h1F7, 9'h1F7, 9'h1F7, 9'h1FD};

  // Entry fields
  localparam int ENTRY_FIRST = 67;
  localparam int ENTRY_LAST = 66;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SYNC,
    PHASE_DELIMITER,
    PHASE_DATA,
    PHASE_END,
    PHASE_DRAIN
  } phase_t;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return binary;
  endfunction

  // Configuration
  // Both fields change only while no burst is pending, so one register stage is enough.
  logic        cfg_us_1g_q;
  logic [15:0] cfg_sync_blocks_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_us_1g_q <= 1'b0;
      cfg_sync_blocks_q <= '0;
    end else begin
      cfg_us_1g_q <= cfg_us_1g;
      cfg_sync_blocks_q <= cfg_sync_blocks;
    end
  end

  // Write pointer from the core
  logic [4:0] wptr_gray_sync;
  logic [4:0] wptr_sync;

  sync_cell #(
    .WIDTH(5)
  ) u_wptr_sync (
    .clk(clk),
    .d  (fifo_wptr_gray),
    .q  (wptr_gray_sync)
  );

  assign wptr_sync = gray_to_binary(wptr_gray_sync);

  // Burst state
  phase_t      phase_q;
  logic [15:0] sync_left_q;
  logic        on_line_q;
  logic [65:0] unit_q;
  logic        unit_valid_q;
  logic        unit_rd_q;
  logic [6:0]  fill_q;
  logic [6:0]  fill_next;
  logic        take;

  assign take = unit_valid_q && (fill_q < 7'd32);

  // Read side state
  logic [4:0]            rptr_q;
  logic [4:0]            rptr_gray_q;
  logic [TXF_WIDTH-1:0]  head_q;
  logic                  head_valid_q;
  logic                  burst_last_read_q;
  logic                  entry_present;
  logic                  burst_phase;
  logic                  unit_free;
  logic                  load_unit;
  logic                  underrun;
  logic                  head_take;
  logic                  start;
  logic                  search_load;
  logic                  prefetch_load;
  logic                  pop;
  logic [4:0]            rptr_next;

  assign entry_present = (rptr_q != wptr_sync);
  assign burst_phase = (phase_q == PHASE_SYNC) || (phase_q == PHASE_DELIMITER)
                       || (phase_q == PHASE_DATA) || (phase_q == PHASE_END);
  assign unit_free = !unit_valid_q || take;
  assign load_unit = burst_phase && (unit_free || flush);
  assign underrun = load_unit && (phase_q == PHASE_DATA) && !head_valid_q;
  assign head_take = load_unit && (phase_q == PHASE_DATA) && head_valid_q;

  // We start on the first-of-burst head alone, because waiting for more entries would tie
  // the line start to how fast the framer writes the first frame, and a REPORT is slower
  // than a bank frame. sd_tx_burst_en rises at the fourth edge after the synchronized
  // write pointer shows that entry.
  assign start = (phase_q == PHASE_IDLE) && head_valid_q && !flush;

  // Before a burst the head search drops every entry without a first-of-burst mark.
  assign search_load = (phase_q == PHASE_IDLE) && !head_valid_q && entry_present;
  assign prefetch_load = burst_phase && !burst_last_read_q && !underrun && entry_present
                         && (!head_valid_q || head_take);
  assign pop = search_load || prefetch_load;
  assign rptr_next = rptr_q + 5'd1;

  // The read pointer that the core sees leaves out the burst's last entry until the burst
  // has left the line, so the core keeps the burst's frames until then. A reset before that
  // edge cuts the burst and also keeps the pointer back.
  logic last_load;
  logic burst_left;

  assign last_load = ((search_load && fifo_rdata[ENTRY_FIRST]) || prefetch_load) && fifo_rdata[ENTRY_LAST];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      rptr_q <= '0;
      rptr_gray_q <= '0;
      head_q <= '0;
      head_valid_q <= 1'b0;
      burst_last_read_q <= 1'b0;
    end else begin
      if (pop)
        rptr_q <= rptr_next;
      if (pop && !last_load)
        rptr_gray_q <= rptr_next ^ (rptr_next >> 1);
      else if (burst_left)
        rptr_gray_q <= rptr_q ^ (rptr_q >> 1);

      if (head_take)
        head_valid_q <= 1'b0;

      if ((search_load && fifo_rdata[ENTRY_FIRST]) || prefetch_load) begin
        head_q <= fifo_rdata;
        head_valid_q <= 1'b1;
        burst_last_read_q <= fifo_rdata[ENTRY_LAST];
      end
    end
  end

  assign fifo_raddr = rptr_q[3:0];
  assign fifo_rptr_gray = rptr_gray_q;

  // Next unit
  // A source is picked after coding, so the phase and the head's valid flag stay off
  // the path through the encoders.
  typedef enum logic [1:0] {
    SOURCE_HEAD,
    SOURCE_SYNC,
    SOURCE_END
  } source_t;

  source_t     source;
  logic [65:0] block;
  phase_t      phase_after_sync;
  phase_t      phase_after_last;
  phase_t      phase_after_unit;

  // 1G has no delimiter, and its last entry already holds the end codes.
  always_comb begin
    phase_after_sync = PHASE_DELIMITER;
    phase_after_last = PHASE_END;
    if (cfg_us_1g_q) begin
      phase_after_sync = PHASE_DATA;
      phase_after_last = PHASE_DRAIN;
    end
  end

  always_comb begin
    source = SOURCE_END;
    phase_after_unit = PHASE_DRAIN;
    if (!flush) begin
      case (phase_q)
        PHASE_SYNC: begin
          source = SOURCE_SYNC;
          phase_after_unit = PHASE_SYNC;
          if (sync_left_q == 16'd1)
            phase_after_unit = phase_after_sync;
        end
        // The delimiter shares the sync source, and only the 66-bit block differs.
        PHASE_DELIMITER: begin
          source = SOURCE_SYNC;
          phase_after_unit = PHASE_DATA;
        end
        PHASE_DATA: begin
          if (head_valid_q) begin
            source = SOURCE_HEAD;
            phase_after_unit = PHASE_DATA;
            if (head_q[ENTRY_LAST])
              phase_after_unit = phase_after_last;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (source)
      SOURCE_HEAD: block = {head_q[63:0], head_q[65:64]};
      SOURCE_SYNC: begin
        block = {SYNC_PAYLOAD, CONTROL_HEADER};
        if (phase_q == PHASE_DELIMITER)
          block = {DELIMITER_PAYLOAD, CONTROL_HEADER};
      end
      default:     block = {END_PAYLOAD, CONTROL_HEADER};
    endcase
  end

  // 8b/10b groups for each source and each starting disparity
  // The constant groups fold away in synthesis.
  logic [35:0] source_codes [3];
  logic [39:0] source_bits [3][2];
  logic        source_rd [3][2];
  logic        rd_line_q;
  logic        rd_current;
  logic [39:0] group_bits;
  logic        group_rd;

  assign source_codes[SOURCE_HEAD] = head_q[35:0];
  assign source_codes[SOURCE_SYNC] = SYNC_CODES;
  assign source_codes[SOURCE_END] = END_CODES;

  for (genvar source_index = 0; source_index < 3; source_index++) begin : g_source
    for (genvar polarity = 0; polarity < 2; polarity++) begin : g_polarity
      for (genvar code_index = 0; code_index < 4; code_index++) begin : g_code
        logic rd_in;
        logic rd_out;

        if (code_index == 0) begin : g_first
          assign rd_in = 1'(polarity);
        end else begin : g_next
          assign rd_in = g_code[code_index - 1].rd_out;
        end

        onu_tx_pcs_enc8b10b u_enc (
          .control(source_codes[source_index][9 * code_index + 8]),
          .octet  (source_codes[source_index][9 * code_index +: 8]),
          .rd_in  (rd_in),
          .code   (source_bits[source_index][polarity][10 * code_index +: 10]),
          .rd_out (rd_out)
        );
      end

      assign source_rd[source_index][polarity] = g_code[3].rd_out;
    end
  end

  assign rd_current = take ? unit_rd_q : rd_line_q;
  assign group_bits = source_bits[source][rd_current];
  assign group_rd = source_rd[source][rd_current];

  // Sequencer
  // A flush before any unit went out cancels the burst, and one after that sends the
  // end pattern at once, because the line must never be left without an end.
  logic        cancel;

  assign cancel = flush && burst_phase && !on_line_q && !take;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= PHASE_IDLE;
      sync_left_q <= '0;
      unit_q <= '0;
      unit_valid_q <= 1'b0;
      unit_rd_q <= 1'b0;
      rd_line_q <= 1'b0;
      on_line_q <= 1'b0;
    end else begin
      if (phase_q == PHASE_IDLE) begin
        rd_line_q <= 1'b0;
        on_line_q <= 1'b0;
      end else if (take) begin
        rd_line_q <= unit_rd_q;
        on_line_q <= 1'b1;
      end

      if (take)
        unit_valid_q <= 1'b0;

      case (phase_q)
        PHASE_IDLE: begin
          if (start) begin
            sync_left_q <= cfg_sync_blocks_q;
            if (cfg_sync_blocks_q != 16'd0)
              phase_q <= PHASE_SYNC;
            else
              phase_q <= phase_after_sync;
          end
        end
        PHASE_DRAIN: begin
          if (burst_left)
            phase_q <= PHASE_IDLE;
        end
        default: begin
          if (cancel) begin
            unit_valid_q <= 1'b0;
            phase_q <= PHASE_IDLE;
          end else if (load_unit) begin
            unit_q <= cfg_us_1g_q ? {26'd0, group_bits} : block;
            unit_valid_q <= 1'b1;
            unit_rd_q <= group_rd;
            phase_q <= phase_after_unit;
            if (phase_q == PHASE_SYNC)
              sync_left_q <= sync_left_q - 16'd1;
          end
        end
      endcase
    end
  end

  // Gearbox
  // Bits above fill_q are always zero, so the word after the end is zero-padded.
  logic [64:0] line_bits_q;
  logic [6:0]  unit_width;
  logic [6:0]  fill_total;
  logic [96:0] unit_shifted;
  logic [96:0] line_bits;
  logic [31:0] sd_tx_data_q;
  logic        sd_tx_burst_en_q;

  // The burst's last word is registered for sd_tx_data at the edge that ends the drain.
  assign burst_left = (phase_q == PHASE_DRAIN) && !unit_valid_q && (fill_next == 7'd0);

  assign unit_width = cfg_us_1g_q ? 7'd40 : 7'd66;
  assign unit_shifted = take ? ({31'd0, unit_q} << fill_q[4:0]) : '0;
  assign line_bits = {32'd0, line_bits_q} | unit_shifted;
  assign fill_total = take ? (fill_q + unit_width) : fill_q;
  assign fill_next = (fill_total > 7'd32) ? (fill_total - 7'd32) : 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_bits_q <= '0;
      fill_q <= '0;
      sd_tx_data_q <= '0;
      sd_tx_burst_en_q <= 1'b0;
    end else begin
      line_bits_q <= line_bits[96:32];
      fill_q <= fill_next;
      sd_tx_data_q <= line_bits[31:0];
      sd_tx_burst_en_q <= take || (fill_q != 7'd0);
    end
  end

  assign sd_tx_data = sd_tx_data_q;
  assign sd_tx_burst_en = sd_tx_burst_en_q;

  // A burst never leaves the gearbox short of a unit before its final one.
  always_ff @(posedge clk) begin
    if (!rst && on_line_q && burst_phase && (fill_q < 7'd32))
      assert (unit_valid_q);
  end

endmodule
