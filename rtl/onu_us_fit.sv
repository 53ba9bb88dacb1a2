// Shortest grants that the grant decision compares with in its first cycle.
// A 10G burst of n codewords fits when 2 SYNC_LENGTH + 4 + 62 n <= 5 L, so the shortest
// grant is q + 12 n + ceil((r + 2 n) / 5) with 2 SYNC_LENGTH + 4 = 5 q + r. A 1G burst
// fits when 4 SYNC_LENGTH - 8 + its codes <= 2 L, and the codes are a multiple of four.
// For every queue head, for the OAM frame, for the REPORT and for a 60-octet MPCPDU
// (REGISTER_REQ or REGISTER_ACK) we keep the shortest grant with that frame alone and with
// the REPORT added, recomputed in turn every eleven cycles over a four-stage pipeline
// (cost, codewords, quanta above the base, shortest grant).
// The one division by 5 runs bit-serially whenever SYNC_LENGTH changes.
module onu_us_fit
  import onu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_us_1g,
  input  logic [15:0] cfg_sync_blocks,
  input  logic [1:0]  cfg_report_sets,
  input  logic [QUEUES-1:0]    head_valid,
  input  logic [QUEUES*11-1:0] head_length,
  input  logic        oam_valid,
  input  logic [7:0]  oam_length,

  output logic [11*16-1:0] need_alone,
  output logic [11*16-1:0] need_with_report,
  output logic [10:0]      fresh,
  output logic [6:0]       report_length,
  output logic [10:0]      report_cost,
  output logic [19:0]      base,
  output logic [15:0]      stamp_quanta,
  output logic [2:0]       stamp_rest,
  output logic             stamp_valid
);

  localparam int SLOTS = 11;
  localparam logic [10:0] MPCP_LENGTH = 11'd60;

  // Frame costs: blocks of a 10G frame, codes of a 1G frame
  function automatic logic [10:0] frame_cost(input logic [10:0] length, input logic gigabit);
    logic [10:0] blocks;
    logic [10:0] codes;
    blocks = ((length + 11'd4) >> 3) + 11'd3;
    codes = ((length + 11'd3) & 11'h7FC) + 11'd24;
    return gigabit ? codes : blocks;
  endfunction

  // Codewords that hold a 10G cost in blocks
  function automatic logic [3:0] codewords_of(input logic [11:0] cost);
    logic [3:0] codewords;
    codewords = '0;
    for (int k = 0; k < 11; k++)
      if (cost > 12'(27 * k))
        codewords = codewords + 4'd1;
    return codewords;
  endfunction

  // 10G: quanta for n codewords above q; 1G: half the codes
  function automatic logic [11:0] extra(input logic [10:0] half, input logic [3:0] codewords,
                                        input logic [2:0] rest, input logic gigabit);
    logic [4:0] remainder;
    logic [2:0] round;
    remainder = {2'd0, rest} + {codewords, 1'b0};
    round = '0;
    for (int k = 0; k < 6; k++)
      if (remainder > 5'(5 * k))
        round = round + 3'd1;
    if (gigabit)
      return {1'b0, half} - 12'd4;
    return {4'd0, codewords, 3'd0} + {5'd0, codewords, 2'd0} + {9'd0, round};
  endfunction

  // Configuration terms
  logic        gigabit_q;
  logic [15:0] sync_q;
  logic [6:0]  report_length_q;
  logic [10:0] report_cost_q;
  logic [19:0] base_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      gigabit_q <= 1'b0;
      sync_q <= '0;
      report_length_q <= 7'd60;
      report_cost_q <= '0;
      base_q <= '0;
    end else begin
      gigabit_q <= cfg_us_1g;
      sync_q <= cfg_sync_blocks;
      case (cfg_report_sets)
        2'd2: report_length_q <= 7'd72;
        2'd3: report_length_q <= 7'd89;
        default: report_length_q <= 7'd60;
      endcase
      report_cost_q <= frame_cost({4'd0, report_length_q}, gigabit_q);
      base_q <= gigabit_q ? {2'd0, sync_q, 2'd0} : ({3'd0, sync_q, 1'b0} + 20'd4);
    end
  end

  assign report_length = report_length_q;
  assign report_cost = report_cost_q;
  assign base = base_q;

  // Divider state
  logic [15:0] divided_q;
  logic [17:0] dividend_q;
  logic [15:0] quotient_q;
  logic [2:0]  rest_q;
  logic [4:0]  steps_q;
  logic        stamp_valid_q;
  logic [3:0]  trial;

  // Round robin over the candidates
  logic [3:0]  slot_q;
  logic [3:0]  stage_slot_q;
  logic        stage_valid_q;
  logic [10:0] stage_cost_q;
  logic [3:0]  part_slot_q;
  logic        part_valid_q;
  logic [10:0] part_alone_half_q;
  logic [10:0] part_report_half_q;
  logic [3:0]  part_alone_words_q;
  logic [3:0]  part_report_words_q;
  logic [11:0] report_sum;
  logic [3:0]  extra_slot_q;
  logic        extra_valid_q;
  logic [11:0] extra_alone_q;
  logic [11:0] extra_report_q;
  logic [10:0] slot_length;
  logic        slot_valid;
  logic [15:0] need_alone_q [SLOTS];
  logic [15:0] need_report_q [SLOTS];
  logic [15:0] shortest_base_q;
  logic [2:0]  shortest_rest_q;
  logic [SLOTS-1:0] fresh_q;
  logic [SLOTS-1:0] candidate_valid;

  assign candidate_valid = {2'b11, oam_valid, head_valid};
  assign report_sum = {1'b0, stage_cost_q} + {1'b0, report_cost_q};

  always_comb begin
    slot_length = {4'd0, report_length_q};
    slot_valid = 1'b1;
    if (slot_q < 4'd8) begin
      slot_length = head_length[11 * slot_q[2:0] +: 11];
      slot_valid = head_valid[slot_q[2:0]];
    end else if (slot_q == 4'd8) begin
      slot_length = {3'd0, oam_length};
      slot_valid = oam_valid;
    end else if (slot_q == 4'd10) begin
      slot_length = MPCP_LENGTH;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= '0;
      stage_slot_q <= '0;
      stage_valid_q <= 1'b0;
      stage_cost_q <= '0;
      part_slot_q <= '0;
      part_valid_q <= 1'b0;
      part_alone_half_q <= '0;
      part_report_half_q <= '0;
      part_alone_words_q <= '0;
      part_report_words_q <= '0;
      extra_slot_q <= '0;
      extra_valid_q <= 1'b0;
      extra_alone_q <= '0;
      extra_report_q <= '0;
      fresh_q <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        need_alone_q[slot] <= '0;
        need_report_q[slot] <= '0;
      end
      shortest_base_q <= '0;
      shortest_rest_q <= '0;
    end else begin
      slot_q <= (slot_q == 4'(SLOTS - 1)) ? 4'd0 : slot_q + 4'd1;
      stage_slot_q <= slot_q;
      stage_valid_q <= slot_valid;
      stage_cost_q <= frame_cost(slot_length, gigabit_q);

      // 2 SYNC_LENGTH + 4 = 2 (SYNC_LENGTH + 1) + 2, so q and r follow from the stamp
      // quotient. 1G starts from 2 SYNC_LENGTH, and its 4 quanta less come off the half of
      // the codes, which is at least 42, so that SYNC_LENGTH 0 and 1 need no clamp.
      if (gigabit_q) begin
        shortest_base_q <= {sync_q[14:0], 1'b0};
        shortest_rest_q <= '0;
      end else if (rest_q >= 3'd3) begin
        shortest_base_q <= quotient_q + 16'd1;
        shortest_rest_q <= rest_q - 3'd3;
      end else begin
        shortest_base_q <= quotient_q;
        shortest_rest_q <= rest_q + 3'd2;
      end
      // A candidate that went away while in the pipeline is not marked fresh.
      part_slot_q <= stage_slot_q;
      part_valid_q <= stage_valid_q && candidate_valid[stage_slot_q];
      part_alone_half_q <= {1'b0, stage_cost_q[10:1]};
      part_report_half_q <= report_sum[11:1];
      part_alone_words_q <= codewords_of({1'b0, stage_cost_q});
      part_report_words_q <= codewords_of(report_sum);

      extra_slot_q <= part_slot_q;
      extra_valid_q <= part_valid_q && candidate_valid[part_slot_q];
      extra_alone_q <= extra(part_alone_half_q, part_alone_words_q, shortest_rest_q, gigabit_q);
      extra_report_q <= extra(part_report_half_q, part_report_words_q, shortest_rest_q, gigabit_q);

      need_alone_q[extra_slot_q] <= shortest_base_q + {4'd0, extra_alone_q};
      need_report_q[extra_slot_q] <= shortest_base_q + {4'd0, extra_report_q};

      // A head that changed waits for its next turn.
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!candidate_valid[slot])
          fresh_q[slot] <= 1'b0;
        else if ((extra_slot_q == 4'(slot)) && extra_valid_q)
          fresh_q[slot] <= 1'b1;
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_need
    assign need_alone[16 * slot +: 16] = need_alone_q[slot];
    assign need_with_report[16 * slot +: 16] = need_report_q[slot];
  end
  // fresh is a flop, which keeps the queue manager's head_valid out of the first decision.
  // A head goes away between grants only through a take, and a take clears its bit a
  // cycle later, well before the next grant is decided.
  assign fresh = fresh_q;

  // Timestamp offset: 2 (SYNC_LENGTH + 1) = 5 quanta + rest, one quotient bit a cycle

  assign trial = {rest_q, dividend_q[17]};

  always_ff @(posedge clk) begin
    if (rst) begin
      divided_q <= '0;
      dividend_q <= '0;
      quotient_q <= '0;
      rest_q <= '0;
      steps_q <= '0;
      stamp_valid_q <= 1'b0;
    end else if (divided_q != sync_q || (!stamp_valid_q && steps_q == 5'd0)) begin
      divided_q <= sync_q;
      dividend_q <= {1'b0, sync_q, 1'b0} + 18'd2;
      quotient_q <= '0;
      rest_q <= '0;
      steps_q <= 5'd18;
      stamp_valid_q <= 1'b0;
    end else if (steps_q != 5'd0) begin
      dividend_q <= {dividend_q[16:0], 1'b0};
      if (trial >= 4'd5) begin
        rest_q <= 3'(trial - 4'd5);
        quotient_q <= {quotient_q[14:0], 1'b1};
      end else begin
        rest_q <= trial[2:0];
        quotient_q <= {quotient_q[14:0], 1'b0};
      end
      steps_q <= steps_q - 5'd1;
      if (steps_q == 5'd1)
        stamp_valid_q <= 1'b1;
    end
  end

  assign stamp_quanta = quotient_q;
  assign stamp_rest = rest_q;
  assign stamp_valid = stamp_valid_q;

endmodule
