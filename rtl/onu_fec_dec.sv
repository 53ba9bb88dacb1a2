// RS(255,223) decoder on shortened 248-octet codewords, built as a delay line with corrections.
// Every received block is written into the codeword buffer and read back exactly FEC_DELAY
// cycles after it arrived. Meanwhile the syndromes, the solver and the Chien search of its
// codeword run, and a data block's correction is XORed in as the block is read.
// The codeword boundary is taken from the parity blocks' sync headers (00, 11, 11, 00).
module onu_fec_dec
  import onu_fec_pkg::*;
#(
  parameter int FEC_SYMBOLS = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [1:0]  in_header,
  input  logic [63:0] in_payload,
  output logic        out_valid,
  output logic [1:0]  out_header,
  output logic [63:0] out_payload,
  output logic        busy,
  output logic        aligned,
  output logic        cw_done,
  output logic        cw_uncorrectable,
  output logic [4:0]  cw_corrected
);

  // Cycles from in_valid to out_valid for every block and every FEC_SYMBOLS. A codeword
  // arrives over at most 210 cycles, its first correction is queued 51 cycles after its
  // last parity block at FEC_SYMBOLS = 2, and 11 cycles are kept as margin.
  localparam int FEC_DELAY = 272;
  localparam int DELAY_STAGES = FEC_DELAY - 3;
  localparam int LEAD_BLOCKS = 3;

  logic flush;

  assign flush = rst || clear;

  // Input register
  logic        block_valid;
  logic [1:0]  block_header;
  logic [63:0] block_payload;

  always_ff @(posedge clk) begin
    if (flush)
      block_valid <= 1'b0;
    else
      block_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      block_header <= in_header;
      block_payload <= in_payload;
    end
  end

  // Codeword alignment
  logic [5:0] header_history;
  logic [4:0] block_index;
  logic [1:0] missed_patterns;
  logic       pattern_seen;
  logic       codeword_first;
  logic       codeword_last;
  logic       deliver;

  assign pattern_seen = ({header_history, block_header} == 8'b00_11_11_00);
  assign codeword_first = aligned && (block_index == 5'd0);
  assign codeword_last = aligned && (block_index == 5'(CODEWORD_BLOCKS - 1));
  assign deliver = aligned && (block_index < 5'(DATA_BLOCKS));

  always_ff @(posedge clk) begin
    if (flush) begin
      header_history <= '0;
      block_index <= '0;
      missed_patterns <= '0;
      aligned <= 1'b0;
    end else if (block_valid) begin
      header_history <= {header_history[3:0], block_header};
      if (!aligned) begin
        if (pattern_seen) begin
          aligned <= 1'b1;
          block_index <= '0;
          missed_patterns <= '0;
        end
      end else if (codeword_last) begin
        block_index <= '0;
        if (pattern_seen)
          missed_patterns <= '0;
        else if (missed_patterns == 2'd3)
          aligned <= 1'b0;
        else
          missed_patterns <= missed_patterns + 1'b1;
      end else begin
        block_index <= block_index + 1'b1;
      end
    end
  end

  // Syndromes, solver and search
  logic [255:0] syndrome;
  logic         syndrome_valid;
  logic         syndrome_busy;
  logic         result_valid;
  logic [135:0] locator;
  logic [127:0] evaluator;
  logic         too_many;
  logic [4:0]   locator_length;
  logic         solver_busy;
  logic         take;
  logic         pop;
  logic [63:0]  correction;
  logic         correction_valid;
  logic         search_busy;

  onu_fec_syndrome #(
    .SYMBOLS (FEC_SYMBOLS)
  ) u_syndrome (
    .clk            (clk),
    .flush          (flush),
    .block_valid    (block_valid && aligned),
    .block_first    (codeword_first),
    .block_last     (codeword_last),
    .block_payload  (block_payload),
    .syndrome       (syndrome),
    .syndrome_valid (syndrome_valid),
    .busy           (syndrome_busy)
  );

  onu_fec_ribm u_solver (
    .clk            (clk),
    .flush          (flush),
    .start          (syndrome_valid),
    .syndrome       (syndrome),
    .take           (take),
    .result_valid   (result_valid),
    .locator        (locator),
    .evaluator      (evaluator),
    .too_many       (too_many),
    .locator_length (locator_length),
    .busy           (solver_busy)
  );

  onu_fec_chien #(
    .SYMBOLS     (FEC_SYMBOLS),
    .LEAD_BLOCKS (LEAD_BLOCKS)
  ) u_search (
    .clk              (clk),
    .flush            (flush),
    .result_valid     (result_valid),
    .locator          (locator),
    .evaluator        (evaluator),
    .too_many         (too_many),
    .locator_length   (locator_length),
    .take             (take),
    .pop              (pop),
    .correction       (correction),
    .correction_valid (correction_valid),
    .done             (cw_done),
    .uncorrectable    (cw_uncorrectable),
    .corrected        (cw_corrected),
    .busy             (search_busy)
  );

  // Codeword buffer and header array on one pointer
  // The array has 64 entries, enough for FEC_DELAY / 4.25 blocks in flight, and the
  // schedule already needs more than 4 cycles a block.
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [2:0]  block_tag [64];
  logic [63:0] read_data;
  logic        read_request;

  always_ff @(posedge clk) begin
    if (flush)
      write_pointer <= '0;
    else if (block_valid)
      write_pointer <= write_pointer + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (block_valid)
      block_tag[write_pointer[5:0]] <= {deliver, block_header};
  end

  sram_cw u_buffer (
    .clk          (clk),
    .read_enable  (read_request),
    .read_address (read_pointer),
    .read_data    (read_data),
    .write_enable (block_valid),
    .write_address(write_pointer),
    .write_data   (block_payload)
  );

  // Fixed delay
  // A block is read DELAY_STAGES cycles after its input register. The line has no reset,
  // so its output is ignored for DELAY_STAGES cycles after a flush instead.
  logic [DELAY_STAGES-1:0] delay_line;
  logic [8:0]              blanking;

  always_ff @(posedge clk)
    delay_line <= {delay_line[DELAY_STAGES-2:0], block_valid};

  always_ff @(posedge clk) begin
    if (flush)
      blanking <= 9'(DELAY_STAGES);
    else if (blanking != '0)
      blanking <= blanking - 1'b1;
  end

  assign read_request = delay_line[DELAY_STAGES-1] && (blanking == '0);

  always_ff @(posedge clk) begin
    if (flush)
      read_pointer <= '0;
    else if (read_request)
      read_pointer <= read_pointer + 1'b1;
  end

  // Read-out and correction
  logic       read_valid;
  logic       read_deliver;
  logic [1:0] read_header;

  always_ff @(posedge clk) begin
    if (flush) begin
      read_valid <= 1'b0;
      read_deliver <= 1'b0;
    end else begin
      read_valid <= read_request;
      read_deliver <= read_request && block_tag[read_pointer[5:0]][2];
    end
  end

  always_ff @(posedge clk) begin
    if (read_request)
      read_header <= block_tag[read_pointer[5:0]][1:0];
  end

  assign pop = read_deliver;

  always_ff @(posedge clk) begin
    if (flush)
      out_valid <= 1'b0;
    else
      out_valid <= read_deliver;
  end

  always_ff @(posedge clk) begin
    if (flush)
      out_header <= 2'b00;
    else if (read_deliver)
      out_header <= read_header;
  end

  always_ff @(posedge clk) begin
    if (read_deliver)
      out_payload <= read_data ^ correction;
  end

  // Occupancy
  logic [7:0] in_flight;

  always_ff @(posedge clk) begin
    if (flush)
      in_flight <= '0;
    else if (block_valid && !read_request)
      in_flight <= in_flight + 1'b1;
    else if (read_request && !block_valid)
      in_flight <= in_flight - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (flush)
      busy <= 1'b0;
    else
      busy <= block_valid || (in_flight != '0) || read_valid || out_valid
              || syndrome_busy || syndrome_valid || solver_busy || search_busy;
  end

  // Schedule checks
  // The queues and the header array are sized for blocks at the line rate.
  always @(posedge clk) begin
    if (!flush && read_deliver)
      assert (correction_valid);
    if (!flush && syndrome_valid)
      assert (!result_valid || take);
    if (!flush && block_valid)
      assert (in_flight < 8'd64);
  end

endmodule
