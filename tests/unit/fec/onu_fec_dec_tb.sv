// Unit bench of onu_fec_dec: replays make_vectors.py output and checks every port
`timescale 1ns / 1ps

module onu_fec_dec_tb;

  parameter int FEC_SYMBOLS = 2;
  parameter int FEC_DELAY = 272;

  localparam int MAX_CYCLES = 16384;
  localparam int MAX_OUTPUTS = 4096;
  localparam int MAX_VERDICTS = 256;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        clear = 1'b0;
  logic        in_valid = 1'b0;
  logic [1:0]  in_header = 2'b00;
  logic [63:0] in_payload = 64'd0;
  logic        out_valid;
  logic [1:0]  out_header;
  logic [63:0] out_payload;
  logic        busy;
  logic        aligned;
  logic        cw_done;
  logic        cw_uncorrectable;
  logic [4:0]  cw_corrected;

  onu_fec_dec #(
    .FEC_SYMBOLS (FEC_SYMBOLS)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .clear            (clear),
    .in_valid         (in_valid),
    .in_header        (in_header),
    .in_payload       (in_payload),
    .out_valid        (out_valid),
    .out_header       (out_header),
    .out_payload      (out_payload),
    .busy             (busy),
    .aligned          (aligned),
    .cw_done          (cw_done),
    .cw_uncorrectable (cw_uncorrectable),
    .cw_corrected     (cw_corrected)
  );

  always #0.5 clk = !clk;

  // Vectors: {clear, valid, header, payload}; {in cycle, header, payload};
  // {epoch, required, uncorrectable, corrected}
  logic [67:0]  stimulus [MAX_CYCLES];
  logic [99:0]  outputs [MAX_OUTPUTS];
  logic [19:0]  verdicts [MAX_VERDICTS];
  int cycles;
  int output_count;
  int verdict_count;

  int failures = 0;
  int checks = 0;
  int next_output = 0;
  int next_verdict = 0;
  int epoch = 0;
  int epoch_base = 0;
  string vectors;

  task automatic fail(input string message, input int cycle);
    failures++;
    if (failures <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  initial begin
    int handle;
    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "+vectors=DIR missing");
    if (dut.FEC_DELAY != FEC_DELAY)
      $fatal(1, "bench FEC_DELAY %0d, design %0d", FEC_DELAY, dut.FEC_DELAY);
    handle = $fopen({vectors, "/sizes.txt"}, "r");
    if (handle == 0)
      $fatal(1, "no vectors in %s", vectors);
    if ($fscanf(handle, "%d %d %d", cycles, output_count, verdict_count) != 3)
      $fatal(1, "bad sizes.txt");
    $fclose(handle);
    $readmemh({vectors, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({vectors, "/outputs.hex"}, outputs, 0, output_count - 1);
    $readmemh({vectors, "/verdicts.hex"}, verdicts, 0, verdict_count - 1);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      {clear, in_valid, in_header, in_payload} = stimulus[cycle];
      if (clear)
        close_epoch(cycle);
    end

    @(negedge clk);
    if (next_output != output_count)
      fail($sformatf("%0d of %0d blocks delivered", next_output, output_count), cycles);
    if (epoch_base + next_verdict != verdict_count)
      fail($sformatf("%0d of %0d verdicts", epoch_base + next_verdict, verdict_count), cycles);
    if (busy)
      fail("busy after the stream drained", cycles);
    if (!aligned)
      fail("alignment lost at the end", cycles);
    $display("onu_fec_dec FEC_SYMBOLS=%0d FEC_DELAY=%0d: %0d blocks, %0d verdicts", FEC_SYMBOLS, FEC_DELAY, next_output,
             epoch_base + next_verdict);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  // Verdicts of an epoch cut by clear may be missing, but only those not yet due
  task automatic close_epoch(input int cycle);
    int index;
    index = epoch_base + next_verdict;
    while (index < verdict_count && verdicts[index][19:16] == 4'(epoch)) begin
      checks++;
      if (verdicts[index][15:12] != 0)
        fail($sformatf("verdict %0d missing before clear", index), cycle);
      index++;
    end
    epoch_base = index;
    next_verdict = 0;
    epoch++;
  endtask

  task automatic check_outputs(input int cycle);
    logic [99:0] expected;
    int          in_cycle;

    expected = outputs[next_output];
    in_cycle = int'(expected[99:68]);
    if (out_valid) begin
      checks++;
      if (next_output >= output_count) begin
        fail("unexpected block", cycle);
      end else begin
        if (cycle != in_cycle + FEC_DELAY)
          fail($sformatf("block in at %0d out after %0d cycles", in_cycle, cycle - in_cycle), cycle);
        if (out_header != expected[65:64] || out_payload != expected[63:0])
          fail($sformatf("block %0d: %h %h, want %h %h", next_output, out_header, out_payload, expected[65:64],
                         expected[63:0]), cycle);
        next_output++;
      end
    end else if (next_output < output_count && cycle == in_cycle + FEC_DELAY) begin
      checks++;
      fail($sformatf("block %0d missing", next_output), cycle);
      next_output++;
    end

    if (cw_done) begin
      logic [19:0] verdict;
      checks++;
      verdict = verdicts[epoch_base + next_verdict];
      if (epoch_base + next_verdict >= verdict_count || verdict[19:16] != 4'(epoch))
        fail("unexpected verdict", cycle);
      else if (cw_uncorrectable != verdict[8] || cw_corrected != verdict[4:0])
        fail($sformatf("verdict %0d: %b %0d, want %b %0d", epoch_base + next_verdict, cw_uncorrectable, cw_corrected,
                       verdict[8], verdict[4:0]), cycle);
      next_verdict++;
    end else if (cw_uncorrectable || cw_corrected != 0) begin
      checks++;
      fail("verdict outputs without cw_done", cycle);
    end
  endtask

endmodule
