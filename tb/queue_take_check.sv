// Checker of the framer's takes, bound into the queue manager
module queue_take_check
  import onu_pkg::*;
  import onu_tb_pkg::*;
(
  input logic       clk_core,
  input logic       rst,
  input logic       rd_start,
  input logic [2:0] rd_queue,
  input logic [9:0] count_q [QUEUES]
);

  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    take_checker_bound = 1'b1;
  end

  // A take is judged in every clk_core cycle, whether the queue manager's clock runs or not,
  // and during a reset too. Only the time before the first reset is left out, because the flops
  // may start anywhere. All four inputs are flops, so the falling edge sees them settled.
  always @(negedge clk_core) begin
    if (rst === 1'b1) begin
      reset_seen = 1'b1;
    end
    if (reset_seen && rd_start === 1'b1) begin
      queue_take_cycles++;
      if (count_q[rd_queue] == 10'd0) begin
        empty_take_queues.push_back(int'(rd_queue));
      end
      if (count_q[rd_queue] == 10'd1) begin
        last_frame_takes++;
      end
    end
  end

endmodule

bind onu_us_bqm queue_take_check u_queue_take_check (
  .clk_core(clk_core),
  .rst     (rst),
  .rd_start(rd_start),
  .rd_queue(rd_queue),
  .count_q (count_q)
);
