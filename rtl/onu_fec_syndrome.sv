// Syndrome accumulation for the RS(255,223) decoder.
// Each arriving block waits in a two-entry queue, and its octets are folded into the
// 32 syndromes by Horner steps of SYMBOLS octets a cycle, first octet on the line first.
// The first block of a codeword starts from zero, and after its last block the
// syndromes are valid for exactly one cycle, in which the solver loads them.
module onu_fec_syndrome
  import onu_fec_pkg::*;
#(
  parameter int SYMBOLS = 2
) (
  input  logic         clk,
  input  logic         flush,
  input  logic         block_valid,
  input  logic         block_first,
  input  logic         block_last,
  input  logic [63:0]  block_payload,
  output logic [255:0] syndrome,
  output logic         syndrome_valid,
  output logic         busy
);

  localparam int CYCLES = block_cycles(SYMBOLS);
  localparam int LAST_OCTETS = last_cycle_octets(SYMBOLS);
  localparam int PHASE_BITS = (CYCLES > 1) ? $clog2(CYCLES) : 1;

  // Horner weights of one cycle, alpha^(j*count) for the syndrome and alpha^(j*(count-1-m)) for octet m
  function automatic logic [8*SYMBOLS-1:0] octet_weights(input int index, input int count);
    logic [8*SYMBOLS-1:0] weights;
    weights = '0;
    for (int m = 0; m < count; m++)
      weights[8*m +: 8] = gf_alpha_power(index * (count - 1 - m));
    return weights;
  endfunction

  // Weighted sum of the octets of one Horner step
  function automatic logic [7:0] octet_sum(input logic [8*SYMBOLS-1:0] octets, input logic [8*SYMBOLS-1:0] weights,
                                           input int count);
    logic [7:0] sum;
    sum = 8'h00;
    for (int m = 0; m < count; m++)
      sum = sum ^ gf_mul(gf_from_octet(octets[8*m +: 8]), weights[8*m +: 8]);
    return sum;
  endfunction

  // Block queue
  logic [63:0]           current_octets;
  logic                  current_first;
  logic                  current_last;
  logic                  current_active;
  logic [PHASE_BITS-1:0] phase;
  logic [63:0]           waiting_payload;
  logic                  waiting_first;
  logic                  waiting_last;
  logic                  waiting_valid;
  logic                  last_phase;
  logic                  current_free;

  assign last_phase = (phase == PHASE_BITS'(CYCLES - 1));
  assign current_free = !current_active || last_phase;

  always_ff @(posedge clk) begin
    if (flush) begin
      current_active <= 1'b0;
      waiting_valid <= 1'b0;
      phase <= '0;
    end else begin
      if (current_active)
        phase <= last_phase ? '0 : phase + 1'b1;

      if (current_free) begin
        current_active <= waiting_valid || block_valid;
        waiting_valid <= waiting_valid && block_valid;
      end else if (block_valid) begin
        waiting_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (current_free) begin
      if (waiting_valid) begin
        current_octets <= waiting_payload;
        current_first <= waiting_first;
        current_last <= waiting_last;
      end else begin
        current_octets <= block_payload;
        current_first <= block_first;
        current_last <= block_last;
      end
    end else begin
      current_octets <= current_octets >> (8 * SYMBOLS);
    end

    if (block_valid && (waiting_valid || !current_free)) begin
      waiting_payload <= block_payload;
      waiting_first <= block_first;
      waiting_last <= block_last;
    end
  end

  // Horner steps
  logic restart;
  logic short_cycle;

  assign restart = current_first && (phase == '0);
  assign short_cycle = last_phase && (LAST_OCTETS != SYMBOLS);

  for (genvar j = 0; j < SYNDROMES; j++) begin : g_syndrome
    localparam logic [7:0] FULL_STEP = gf_alpha_power(j * SYMBOLS);
    localparam logic [7:0] SHORT_STEP = gf_alpha_power(j * LAST_OCTETS);
    localparam logic [8*SYMBOLS-1:0] FULL_WEIGHTS = octet_weights(j, SYMBOLS);
    localparam logic [8*SYMBOLS-1:0] SHORT_WEIGHTS = octet_weights(j, LAST_OCTETS);

    logic [7:0] accumulator;
    logic [7:0] full_sum;
    logic [7:0] short_sum;

    assign full_sum = (restart ? 8'h00 : gf_mul(accumulator, FULL_STEP))
                      ^ octet_sum(current_octets[8*SYMBOLS-1:0], FULL_WEIGHTS, SYMBOLS);
    assign short_sum = (restart ? 8'h00 : gf_mul(accumulator, SHORT_STEP))
                       ^ octet_sum(current_octets[8*SYMBOLS-1:0], SHORT_WEIGHTS, LAST_OCTETS);

    always_ff @(posedge clk)
      if (current_active)
        accumulator <= short_cycle ? short_sum : full_sum;

    assign syndrome[8*j +: 8] = accumulator;
  end

  // Completion
  always_ff @(posedge clk) begin
    if (flush)
      syndrome_valid <= 1'b0;
    else
      syndrome_valid <= current_active && last_phase && current_last;
  end

  assign busy = current_active || waiting_valid;

  // Queue check: blocks at the line rate never find both entries taken
  always @(posedge clk) begin
    if (!flush && block_valid)
      assert (!(waiting_valid && !current_free));
  end

endmodule
