// Key-equation solver, reformulated inversionless Berlekamp-Massey (Sarwate and Shanbhag).
// The syndromes load 49 processing elements, and every cycle one iteration sets
// delta[i] to gamma * delta[i+1] + delta[0] * theta[i] in all of them. After 32 iterations
// delta[16..32] hold the error locator and delta[0..15] the high-order evaluator, and
// the result is held until the Chien search takes it, so the solver is also the second
// result set while the search still works on the previous codeword.
module onu_fec_ribm
  import onu_fec_pkg::*;
(
  input  logic         clk,
  input  logic         flush,
  input  logic         start,
  input  logic [255:0] syndrome,
  input  logic         take,
  output logic         result_valid,
  output logic [135:0] locator,
  output logic [127:0] evaluator,
  output logic         too_many,
  output logic [4:0]   locator_length,
  output logic         busy
);

  localparam int ELEMENTS = 3 * CORRECTABLE + 1;
  localparam int GROUP_SIZE = 7;
  localparam int GROUPS = (ELEMENTS + GROUP_SIZE - 1) / GROUP_SIZE;

  // Iteration control
  logic       running;
  logic [4:0] iteration;
  logic       holding;

  always_ff @(posedge clk) begin
    if (flush) begin
      running <= 1'b0;
      holding <= 1'b0;
      iteration <= '0;
    end else if (start) begin
      running <= 1'b1;
      holding <= 1'b0;
      iteration <= '0;
    end else begin
      if (running)
        iteration <= iteration + 1'b1;
      if (running && (iteration == 5'd31)) begin
        running <= 1'b0;
        holding <= 1'b1;
      end else if (take) begin
        holding <= 1'b0;
      end
    end
  end

  // Processing elements
  logic [7:0] delta [ELEMENTS];
  logic [7:0] theta [ELEMENTS];
  logic [7:0] delta_next [ELEMENTS];
  logic [7:0] discrepancy [GROUPS];
  logic [7:0] gamma [GROUPS];
  logic       update [GROUPS];
  logic signed [6:0] length_count;

  // The discrepancy and gamma are broadcast to every element. Each group of seven
  // elements gets its own register copy, kept through synthesis, so no broadcast net
  // drives more than about sixty multiplier inputs on the one-cycle iteration path.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [7:0] discrepancy_copy;
    logic [7:0] gamma_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (start)
        discrepancy_copy <= syndrome[7:0];
      else if (running)
        discrepancy_copy <= delta_next[0];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (start)
        gamma_copy <= 8'h01;
      else if (update[g])
        gamma_copy <= discrepancy_copy;
    end

    assign discrepancy[g] = discrepancy_copy;
    assign gamma[g] = gamma_copy;
    assign update[g] = running && (discrepancy_copy != 8'h00) && (length_count >= 0);
  end

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
    localparam int GROUP = i / GROUP_SIZE;

    logic [7:0] initial_value;
    logic [7:0] above;

    if (i == ELEMENTS - 1) begin : g_top
      assign above = 8'h00;
    end else begin : g_inner
      assign above = delta[i+1];
    end

    if (i < SYNDROMES) begin : g_syndrome_load
      assign initial_value = syndrome[8*i +: 8];
    end else if (i == ELEMENTS - 1) begin : g_one_load
      assign initial_value = 8'h01;
    end else begin : g_zero_load
      assign initial_value = 8'h00;
    end

    assign delta_next[i] = gf_mul(gamma[GROUP], above) ^ gf_mul(discrepancy[GROUP], theta[i]);

    always_ff @(posedge clk) begin
      if (start)
        delta[i] <= initial_value;
      else if (running)
        delta[i] <= delta_next[i];
    end

    always_ff @(posedge clk) begin
      if (start)
        theta[i] <= initial_value;
      else if (update[GROUP])
        theta[i] <= above;
    end
  end

  // The counter k of the algorithm, so that L = 16 - k / 2 at the end
  always_ff @(posedge clk) begin
    if (start)
      length_count <= '0;
    else if (running)
      length_count <= update[0] ? -length_count - 7'sd1 : length_count + 7'sd1;
  end

  // Results
  for (genvar i = 0; i <= CORRECTABLE; i++) begin : g_locator
    assign locator[8*i +: 8] = delta[CORRECTABLE + i];
  end

  for (genvar i = 0; i < CORRECTABLE; i++) begin : g_evaluator
    assign evaluator[8*i +: 8] = delta[i];
  end

  assign too_many = length_count < 0;
  assign locator_length = 5'd16 - length_count[5:1];
  assign result_valid = holding;
  assign busy = running || holding;

endmodule
