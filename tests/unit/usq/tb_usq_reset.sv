// Four-state check: no output of the two upstream units is unknown after reset
`timescale 1ns/1ps
module tb_usq_reset;
  import onu_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic rst;
  logic [QUEUES-1:0]     head_valid;
  logic [QUEUES-1:0]     head_pending;
  logic [QUEUES*11-1:0]  head_length;
  logic        burst;
  logic        freeze;
  logic        rd_start;
  logic [2:0]  rd_queue;
  logic        rd_next;
  logic        rd_abort;
  logic        rd_commit;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic [QUEUES*QUEUE_SETS*REPORT_WIDTH-1:0] report_values;
  logic        report_settled;
  logic [31:0] drop_count;
  logic        uni_ready;
  logic        bqm_busy;
  logic        usfr_busy;
  logic        mpcp_tx_sent;
  logic        oam_busy;
  logic        oam_done;
  logic [4:0]  wptr_gray;
  logic [TXF_WIDTH-1:0] rdata;
  logic [4*32-1:0] us_counters;
  int          errors;

  onu_us_bqm dut_bqm (
    .clk(clk), .clk_core(clk), .rst(rst), .clock_on(!rst),
    .uni_us_data(16'h0000), .uni_us_valid(1'b0), .uni_us_first(1'b0), .uni_us_last(1'b0),
    .uni_us_odd(1'b0), .uni_us_queue(3'd0), .uni_us_ready(uni_ready),
    .cfg_report_sets(2'd0), .cfg_report_thresholds('0),
    .burst(burst), .freeze(freeze), .head_valid(head_valid), .head_pending(head_pending),
    .head_length(head_length), .rd_start(rd_start), .rd_queue(rd_queue), .rd_next(rd_next),
    .rd_abort(rd_abort), .rd_commit(rd_commit), .rd_valid(rd_valid), .rd_data(rd_data),
    .report_values(report_values), .report_settled(report_settled), .drop_count(drop_count), .busy(bqm_busy)
  );

  onu_us_framer dut_framer (
    .clk(clk), .rst(rst), .flush(rst), .cfg_us_1g(1'b0), .cfg_sync_blocks(16'd64),
    .cfg_mac_base(48'h02464F4E5520), .cfg_report_sets(2'd0), .assigned_llid(16'h0000),
    .local_time(32'd0), .grant_start(1'b0), .grant_length(16'd0), .grant_force_report(1'b0),
    .grant_discovery(1'b0), .mpcp_tx_kind(2'd0), .mpcp_tx_llid(16'd0), .mpcp_tx_sync_time(16'd0),
    .mpcp_tx_flags(8'd0), .mpcp_tx_sent(mpcp_tx_sent), .head_valid(head_valid),
    .head_pending(head_pending), .head_length(head_length), .burst(burst), .freeze(freeze),
    .rd_start(rd_start), .rd_queue(rd_queue), .rd_next(rd_next), .rd_abort(rd_abort),
    .rd_commit(rd_commit), .rd_valid(rd_valid), .rd_data(rd_data), .report_values(report_values),
    .report_settled(report_settled), .drop_count(drop_count), .oam_tx_wr_en(1'b0),
    .oam_tx_wr_addr(5'd0), .oam_tx_wr_data(32'd0), .oam_tx_send(1'b0), .oam_tx_length(8'd0),
    .oam_tx_busy(oam_busy), .fifo_wptr_gray(wptr_gray), .fifo_rptr_gray(5'd0), .fifo_raddr(4'd0),
    .fifo_rdata(rdata), .busy(usfr_busy), .us_counters(us_counters), .ev_oam_tx_done(oam_done)
  );

  task automatic check(input string name, input logic [1023:0] value, input int width);
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        $display("ERROR: %s bit %0d is unknown", name, i);
        errors++;
        return;
      end
  endtask

  initial begin
    errors = 0;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (3) begin
      @(negedge clk);
      check("uni_us_ready", {1023'd0, uni_ready}, 1);
      check("bqm busy", {1023'd0, bqm_busy}, 1);
      check("head_valid", {1016'd0, head_valid}, 8);
      check("head_pending", {1016'd0, head_pending}, 8);
      check("head_length", {936'd0, head_length}, 88);
      check("rd_valid", {1023'd0, rd_valid}, 1);
      check("rd_data", {960'd0, rd_data}, 64);
      check("report_values", report_values, 1024);
      check("report_settled", {1023'd0, report_settled}, 1);
      check("drop_count", {992'd0, drop_count}, 32);
      check("burst", {1022'd0, burst, freeze}, 2);
      check("rd_start", {1018'd0, rd_start, rd_queue, rd_next, rd_abort}, 6);
      check("mpcp_tx_sent", {1021'd0, mpcp_tx_sent, oam_busy, oam_done}, 3);
      check("fifo_wptr_gray", {1019'd0, wptr_gray}, 5);
      check("fifo_rdata", {956'd0, rdata}, 68);
      check("usfr busy", {1023'd0, usfr_busy}, 1);
      check("us_counters", {896'd0, us_counters}, 128);
    end
    if (errors == 0)
      $display("PASS tb_usq_reset");
    else
      $display("FAIL tb_usq_reset: %0d unknown outputs", errors);
    $finish;
  end

endmodule
