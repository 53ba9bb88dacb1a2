// Chien search and Forney evaluation, with the queue of block corrections.
// The locator and evaluator step through 32 blocks of eight positions, SYMBOLS positions a
// cycle: one block of virtual positions (x^255 down to x^248), 27 data blocks and 4 parity
// blocks. A root at X^-1 gets the error value X^-32 * Omega(X^-1) / Lambda_odd(X^-1), and a
// data block's values are gathered into one 64-bit correction. The search runs at most
// LEAD_BLOCKS data blocks ahead of the read-out, so its verdict, known after the last parity
// position, comes when the data blocks have nearly all left.
module onu_fec_chien
  import onu_fec_pkg::*;
#(
  parameter int SYMBOLS = 2,
  parameter int LEAD_BLOCKS = 3
) (
  input  logic         clk,
  input  logic         flush,
  input  logic         result_valid,
  input  logic [135:0] locator,
  input  logic [127:0] evaluator,
  input  logic         too_many,
  input  logic [4:0]   locator_length,
  output logic         take,
  input  logic         pop,
  output logic [63:0]  correction,
  output logic         correction_valid,
  output logic         done,
  output logic         uncorrectable,
  output logic [4:0]   corrected,
  output logic         busy
);

  localparam int CYCLES = block_cycles(SYMBOLS);
  localparam int LAST_OCTETS = last_cycle_octets(SYMBOLS);
  localparam int PHASE_BITS = (CYCLES > 1) ? $clog2(CYCLES) : 1;
  localparam int LEAD_BITS = $clog2(LEAD_BLOCKS + 1);
  localparam int QUEUE_BITS = (LEAD_BLOCKS > 1) ? $clog2(LEAD_BLOCKS) : 1;

  // Powers alpha^((offset + i) * exponent) for i = 0 .. count-1, packed by i
  function automatic logic [8*(CORRECTABLE+1)-1:0] power_row(input int offset, input int exponent, input int count);
    logic [8*(CORRECTABLE+1)-1:0] row;
    row = '0;
    for (int i = 0; i < count; i++)
      row[8*i +: 8] = gf_alpha_power((offset + i) * exponent);
    return row;
  endfunction

  // Sum of values[i] * weights[i] over i = first, first + 2, ... below count, or every i
  function automatic logic [7:0] weighted_sum(input logic [8*(CORRECTABLE+1)-1:0] values,
                                              input logic [8*(CORRECTABLE+1)-1:0] weights,
                                              input int first, input int stride, input int count);
    logic [7:0] sum;
    sum = 8'h00;
    for (int i = first; i < count; i += stride)
      sum = sum ^ gf_mul(values[8*i +: 8], weights[8*i +: 8]);
    return sum;
  endfunction

  // Search control
  logic                  active;
  logic [4:0]            block;
  logic [PHASE_BITS-1:0] phase;
  logic [LEAD_BITS-1:0]  reserved;
  logic                  data_block;
  logic                  last_phase;
  logic                  short_cycle;
  logic                  block_start;
  logic                  step;
  logic                  codeword_end;
  logic                  stored_too_many;
  logic [4:0]            stored_length;

  assign data_block = (block >= 5'd1) && (block <= 5'd27);
  assign last_phase = (phase == PHASE_BITS'(CYCLES - 1));
  assign short_cycle = last_phase && (LAST_OCTETS != SYMBOLS);
  assign block_start = active && (phase == '0);
  assign step = active && !(block_start && data_block && (reserved == LEAD_BITS'(LEAD_BLOCKS)));
  assign codeword_end = step && last_phase && (block == 5'd31);
  assign take = !active && result_valid;

  always_ff @(posedge clk) begin
    if (flush) begin
      active <= 1'b0;
      block <= '0;
      phase <= '0;
    end else if (take) begin
      active <= 1'b1;
      block <= '0;
      phase <= '0;
    end else if (step) begin
      phase <= last_phase ? '0 : phase + 1'b1;
      if (last_phase)
        block <= block + 1'b1;
      if (codeword_end)
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush)
      reserved <= '0;
    else if (step && block_start && data_block && !pop)
      reserved <= reserved + 1'b1;
    else if (pop && !(step && block_start && data_block))
      reserved <= reserved - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stored_too_many <= too_many;
      stored_length <= locator_length;
    end
  end

  // Locator and evaluator stepping
  logic [7:0] lambda [CORRECTABLE+1];
  logic [7:0] omega [CORRECTABLE];
  logic [8*(CORRECTABLE+1)-1:0] lambda_packed;
  logic [8*(CORRECTABLE+1)-1:0] omega_packed;

  assign omega_packed[8*CORRECTABLE +: 8] = 8'h00;

  for (genvar i = 0; i <= CORRECTABLE; i++) begin : g_lambda
    localparam logic [7:0] FULL_STEP = gf_alpha_power(i * SYMBOLS);
    localparam logic [7:0] SHORT_STEP = gf_alpha_power(i * LAST_OCTETS);

    always_ff @(posedge clk) begin
      if (take)
        lambda[i] <= locator[8*i +: 8];
      else if (step)
        lambda[i] <= short_cycle ? gf_mul(lambda[i], SHORT_STEP) : gf_mul(lambda[i], FULL_STEP);
    end

    assign lambda_packed[8*i +: 8] = lambda[i];
  end

  for (genvar i = 0; i < CORRECTABLE; i++) begin : g_omega
    localparam logic [7:0] FULL_STEP = gf_alpha_power((i + SYNDROMES) * SYMBOLS);
    localparam logic [7:0] SHORT_STEP = gf_alpha_power((i + SYNDROMES) * LAST_OCTETS);

    always_ff @(posedge clk) begin
      if (take)
        omega[i] <= evaluator[8*i +: 8];
      else if (step)
        omega[i] <= short_cycle ? gf_mul(omega[i], SHORT_STEP) : gf_mul(omega[i], FULL_STEP);
    end

    assign omega_packed[8*i +: 8] = omega[i];
  end

  // Evaluation, one register stage
  logic [7:0] even_sum [SYMBOLS];
  logic [7:0] odd_sum [SYMBOLS];
  logic [7:0] omega_sum [SYMBOLS];
  logic [7:0] r1_even [SYMBOLS];
  logic [7:0] r1_odd [SYMBOLS];
  logic [7:0] r1_omega [SYMBOLS];
  logic       r1_position [SYMBOLS];

  for (genvar s = 0; s < SYMBOLS; s++) begin : g_evaluate
    localparam logic [8*(CORRECTABLE+1)-1:0] LAMBDA_OFFSET = power_row(0, s, CORRECTABLE + 1);
    localparam logic [8*(CORRECTABLE+1)-1:0] OMEGA_OFFSET = power_row(SYNDROMES, s, CORRECTABLE);

    assign even_sum[s] = weighted_sum(lambda_packed, LAMBDA_OFFSET, 0, 2, CORRECTABLE + 1);
    assign odd_sum[s] = weighted_sum(lambda_packed, LAMBDA_OFFSET, 1, 2, CORRECTABLE + 1);
    assign omega_sum[s] = weighted_sum(omega_packed, OMEGA_OFFSET, 0, 1, CORRECTABLE);

    always_ff @(posedge clk) begin
      if (step) begin
        r1_even[s] <= even_sum[s];
        r1_odd[s] <= odd_sum[s];
        r1_omega[s] <= omega_sum[s];
        r1_position[s] <= !short_cycle || (s < LAST_OCTETS);
      end
    end
  end

  logic r1_valid;
  logic r1_counted;
  logic r1_data;
  logic r1_block_end;
  logic r1_codeword_end;
  logic r1_short;

  always_ff @(posedge clk) begin
    if (flush)
      r1_valid <= 1'b0;
    else
      r1_valid <= step;
  end

  always_ff @(posedge clk) begin
    if (step) begin
      r1_counted <= (block != 5'd0);
      r1_data <= data_block;
      r1_block_end <= last_phase;
      r1_codeword_end <= last_phase && (block == 5'd31);
      r1_short <= short_cycle;
    end
  end

  // Root count and verdict
  logic               r1_root [SYMBOLS];
  logic [SYMBOLS-1:0] counted_roots;
  logic [7:0]         root_count;
  logic [7:0]         root_total;
  logic               verdict;
  logic               verdict_bad;

  function automatic logic [7:0] ones(input logic [SYMBOLS-1:0] bits);
    logic [7:0] count;
    count = 8'd0;
    for (int s = 0; s < SYMBOLS; s++)
      count = count + {7'd0, bits[s]};
    return count;
  endfunction

  for (genvar s = 0; s < SYMBOLS; s++) begin : g_root
    assign r1_root[s] = r1_position[s] && (r1_even[s] == r1_odd[s]);
    assign counted_roots[s] = r1_root[s] && r1_counted;
  end

  assign root_total = (r1_counted ? root_count : 8'd0) + ones(counted_roots);
  assign verdict = r1_valid && r1_codeword_end;
  assign verdict_bad = stored_too_many || (root_total != {3'd0, stored_length});

  always_ff @(posedge clk) begin
    if (r1_valid)
      root_count <= root_total;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      done <= 1'b0;
      uncorrectable <= 1'b0;
      corrected <= '0;
    end else begin
      done <= verdict;
      uncorrectable <= verdict && verdict_bad;
      corrected <= (verdict && !verdict_bad) ? stored_length : 5'd0;
    end
  end

  // Forney division, two register stages
  logic [7:0] inverse [SYMBOLS];
  logic [7:0] r2_inverse [SYMBOLS];
  logic [7:0] r2_omega [SYMBOLS];
  logic       r2_root [SYMBOLS];
  logic [7:0] error_value [SYMBOLS];
  logic [8*SYMBOLS-1:0] packed_values;

  for (genvar s = 0; s < SYMBOLS; s++) begin : g_forney
    onu_fec_gf_inv u_inverse (
      .value   (r1_odd[s]),
      .inverse (inverse[s])
    );

    always_ff @(posedge clk) begin
      if (r1_valid) begin
        r2_inverse[s] <= inverse[s];
        r2_omega[s] <= r1_omega[s];
        r2_root[s] <= r1_root[s];
      end
    end

    // A locator longer than 16 corrects nothing
    assign error_value[s] = (r2_root[s] && !stored_too_many) ? gf_mul(r2_omega[s], r2_inverse[s]) : 8'h00;
    assign packed_values[8*s +: 8] = gf_to_octet(error_value[s]);
  end

  logic r2_valid;
  logic r2_data;
  logic r2_block_end;
  logic r2_short;

  always_ff @(posedge clk) begin
    if (flush)
      r2_valid <= 1'b0;
    else
      r2_valid <= r1_valid;
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      r2_data <= r1_data;
      r2_block_end <= r1_block_end;
      r2_short <= r1_short;
    end
  end

  // Block assembly, first octet ending at the bottom. The register keeps only the
  // octets that a later cycle of the block still shifts down.
  localparam int KEPT_BITS = 64 - 8 * LAST_OCTETS;

  logic [63:0] assembled;

  if (KEPT_BITS == 0) begin : g_single_cycle
    assign assembled = packed_values[63:0];
  end else begin : g_shift
    logic [KEPT_BITS-1:0] assembly;
    logic [63:0]          full_shift;
    logic [63:0]          short_shift;

    assign full_shift = {packed_values, assembly[KEPT_BITS-1 -: 64 - 8*SYMBOLS]};
    assign short_shift = {packed_values[8*LAST_OCTETS-1:0], assembly};
    assign assembled = r2_short ? short_shift : full_shift;

    always_ff @(posedge clk) begin
      if (r2_valid && r2_data)
        assembly <= assembled[63 -: KEPT_BITS];
    end
  end

  // Correction queue
  logic                  push;
  logic [63:0]           queue_data [LEAD_BLOCKS];
  logic [QUEUE_BITS-1:0] write_index;
  logic [QUEUE_BITS-1:0] read_index;
  logic [LEAD_BITS-1:0]  queue_count;

  assign push = r2_valid && r2_data && r2_block_end;

  always_ff @(posedge clk) begin
    if (flush) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
    end else begin
      if (push)
        write_index <= (write_index == QUEUE_BITS'(LEAD_BLOCKS - 1)) ? '0 : write_index + 1'b1;
      if (pop)
        read_index <= (read_index == QUEUE_BITS'(LEAD_BLOCKS - 1)) ? '0 : read_index + 1'b1;
      if (push && !pop)
        queue_count <= queue_count + 1'b1;
      else if (pop && !push)
        queue_count <= queue_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      queue_data[write_index] <= assembled;
  end

  assign correction = queue_data[read_index];
  assign correction_valid = (queue_count != '0);
  assign busy = active || r1_valid || r2_valid || (queue_count != '0) || done;

endmodule
