// Carry-lookahead adder for 16 or 32 bits
module onu_mpcp_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int GROUPS = WIDTH / 4;
  localparam int LEVELS = 3;

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;

  assign propagate = a ^ b;
  assign generate_bit = a & b;

  // Group terms
  // Group and prefix terms are kept as nets of their own. Without these cut points the
  // mapper folds them back into a ripple carry of about 50 ps a bit at the slow corner.
  (* keep *) logic [GROUPS-1:0] group_generate;
  (* keep *) logic [GROUPS-1:0] group_propagate;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_propagate[group] = &propagate[4 * group +: 4];
      group_generate[group] = generate_bit[4 * group + 3]
                            | (propagate[4 * group + 3] & generate_bit[4 * group + 2])
                            | (&propagate[4 * group + 2 +: 2] & generate_bit[4 * group + 1])
                            | (&propagate[4 * group + 1 +: 3] & generate_bit[4 * group]);
    end
  end

  // Prefix over the groups, one level per doubling of the span
  (* keep *) logic [LEVELS:0][GROUPS-1:0] prefix_generate;
  (* keep *) logic [LEVELS:0][GROUPS-1:0] prefix_propagate;

  assign prefix_generate[0] = group_generate;
  assign prefix_propagate[0] = group_propagate;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      if (group >= (1 << (level - 1))) begin : g_combine
        assign prefix_generate[level][group] = prefix_generate[level - 1][group]
                                             | (prefix_propagate[level - 1][group] & prefix_generate[level - 1][group - (1 << (level - 1))]);
        assign prefix_propagate[level][group] = prefix_propagate[level - 1][group] & prefix_propagate[level - 1][group - (1 << (level - 1))];
      end else begin : g_pass
        assign prefix_generate[level][group] = prefix_generate[level - 1][group];
        assign prefix_propagate[level][group] = prefix_propagate[level - 1][group];
      end
    end
  end

  // Carries into the groups
  (* keep *) logic [GROUPS:0] group_carry;

  always_comb begin
    group_carry[0] = carry_in;
    for (int group = 0; group < GROUPS; group++) begin
      group_carry[group + 1] = prefix_generate[LEVELS][group] | (prefix_propagate[LEVELS][group] & carry_in);
    end
  end

  assign carry_out = group_carry[GROUPS];

  // Sums, with a short ripple inside each group
  logic [WIDTH-1:0] bit_carry;

  for (genvar group = 0; group < GROUPS; group++) begin : g_sum
    assign bit_carry[4 * group] = group_carry[group];
    for (genvar bit_index = 1; bit_index < 4; bit_index++) begin : g_bit
      assign bit_carry[4 * group + bit_index] = generate_bit[4 * group + bit_index - 1]
                                              | (propagate[4 * group + bit_index - 1] & bit_carry[4 * group + bit_index - 1]);
    end
  end

  assign sum = propagate ^ bit_carry;

endmodule
