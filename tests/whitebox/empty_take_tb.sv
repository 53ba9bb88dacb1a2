// The port-level bench with one take forced onto an empty queue, which the bench must reject
module empty_take_tb;

  timeunit 1fs;
  timeprecision 1fs;

  // Well after the reset. The take is forced at the first falling edge from here on at which
  // the queue manager's clock runs, so that the take acts on the counts.
  localparam longint FORCE_CYCLE = 400;
  localparam longint SEARCH_CYCLES = 50000;

  fossano_onu_tb u_bench ();

  int queue;

  function automatic int empty_queue();
    int found;
    found = -1;
    for (int q = 0; q < 8; q++) begin
      if (u_bench.dut.u_us_bqm.count_q[q] == 10'd0) begin
        found = q;
      end
    end
    return found;
  endfunction

  initial begin
    wait (u_bench.core_cycle == FORCE_CYCLE);
    queue = -1;
    while (queue < 0) begin
      @(negedge u_bench.clk_core);
      if (u_bench.core_cycle > FORCE_CYCLE + SEARCH_CYCLES) begin
        $display("EMPTY_TAKE no cycle with the queue manager's clock on and an empty queue");
        $display("BENCH FAIL");
        $finish;
      end
      if (u_bench.dut.region_clock_on[1] === 1'b1 && u_bench.dut.bqm_rd_start === 1'b0) begin
        queue = empty_queue();
      end
    end

    // One cycle of rd_start, framed by falling edges
    $display("EMPTY_TAKE rd_start forced high for queue %0d, core cycle %0d", queue, u_bench.core_cycle + 1);
    force u_bench.dut.bqm_rd_queue = 3'(queue);
    force u_bench.dut.bqm_rd_start = 1'b1;
    @(negedge u_bench.clk_core);
    release u_bench.dut.bqm_rd_start;
    release u_bench.dut.bqm_rd_queue;
    $display("EMPTY_TAKE frame count of queue %0d after the take: %0d", queue,
             u_bench.dut.u_us_bqm.count_q[queue]);
  end

endmodule
