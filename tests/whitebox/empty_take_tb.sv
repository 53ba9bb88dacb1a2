// The port-level bench with one take forced onto an empty queue, which the bench must reject
module empty_take_tb;

  timeunit 1fs;
  timeprecision 1fs;

  // Well after the reset, and before the first grant of the grants case
  localparam longint FORCE_CYCLE = 400;

  fossano_onu_tb u_bench ();

  int queue;

  initial begin
    wait (u_bench.core_cycle == FORCE_CYCLE);
    @(negedge u_bench.clk_core);

    queue = -1;
    for (int q = 0; q < 8; q++) begin
      if (u_bench.dut.u_us_bqm.count_q[q] == 10'd0) begin
        queue = q;
      end
    end
    if (queue < 0 || u_bench.dut.bqm_rd_start !== 1'b0) begin
      $display("EMPTY_TAKE no empty queue or a take in progress at core cycle %0d", u_bench.core_cycle);
      $display("BENCH FAIL");
      $finish;
    end

    // One cycle of rd_start, framed by falling edges
    $display("EMPTY_TAKE rd_start forced high for queue %0d, core cycle %0d", queue, u_bench.core_cycle + 1);
    force u_bench.dut.bqm_rd_queue = 3'(queue);
    force u_bench.dut.bqm_rd_start = 1'b1;
    @(negedge u_bench.clk_core);
    release u_bench.dut.bqm_rd_start;
    release u_bench.dut.bqm_rd_queue;
  end

endmodule
