// Incrementer with a two-level carry lookahead
module onu_mpcp_increment #(
  parameter int WIDTH = 32
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] result
);

  localparam int GROUPS = WIDTH / 4;

  // Group carries are kept as nets of their own. Without these cut points the mapper folds
  // them back into a carry chain of about 900 ps for 32 bits.
  (* keep *) logic [GROUPS-1:0] group_ones;
  (* keep *) logic [GROUPS-1:0] carry_in;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_ones[group] = &value[4 * group +: 4];
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      carry_in[group] = enable & (&(group_ones | ~((GROUPS'(1) << group) - GROUPS'(1))));
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        result[4 * group + bit_index] = value[4 * group + bit_index]
                                      ^ (carry_in[group] & (&(value[4 * group +: 4] | ~((4'd1 << bit_index) - 4'd1))));
      end
    end
  end

endmodule
