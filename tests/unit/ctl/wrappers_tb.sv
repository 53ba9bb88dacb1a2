// Unit test of clock_gate, sync_cell and reset_sync
module wrappers_tb;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic enable;
  logic test_enable;
  logic [2:0] sync_d;
  logic [2:0] sync_q;
  logic rst;
  logic gclk;
  int gclk_edges;
  int errors;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst      (rst)
  );

  sync_cell #(
    .WIDTH(3)
  ) u_sync_cell (
    .clk(clk),
    .d  (sync_d),
    .q  (sync_q)
  );

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gclk       (gclk)
  );

  always @(posedge gclk) begin
    gclk_edges <= gclk_edges + 1;
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL %s at %0t", what, $time);
      errors++;
    end
  endtask

  task automatic count_edges(input int cycles, input int expected, input string what);
    int start_count;
    start_count = gclk_edges;
    repeat (cycles) @(posedge clk);
    #1;
    check(gclk_edges - start_count == expected, what);
  endtask

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    enable = 1'b0;
    test_enable = 1'b0;
    sync_d = '0;
    gclk_edges = 0;
    errors = 0;

    // Reset assert and release
    #1;
    check(rst === 1'b1, "reset asserted without a clock");
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check(rst === 1'b1, "reset held after one edge");
    @(posedge clk);
    #1;
    check(rst === 1'b0, "reset released after two edges");
    #2;
    rst_n = 1'b0;
    #1;
    check(rst === 1'b1, "reset asserted between edges");
    rst_n = 1'b1;

    // Scan bypass
    test_mode = 1'b1;
    rst_n = 1'b0;
    #1;
    check(rst === 1'b1, "test mode follows the port low");
    rst_n = 1'b1;
    #1;
    check(rst === 1'b0, "test mode follows the port high");
    test_mode = 1'b0;
    #1;
    check(rst === 1'b1, "chain still held after a bypassed reset");
    repeat (2) @(posedge clk);
    #1;
    check(rst === 1'b0, "chain released after the bypass");

    // Synchronizer delay
    @(negedge clk);
    sync_d = 3'b101;
    @(posedge clk);
    #1;
    check(sync_q !== 3'b101, "synchronizer passes after one edge");
    @(posedge clk);
    #1;
    check(sync_q === 3'b101, "synchronizer passes after two edges");

    // Clock gate
    @(negedge clk);
    count_edges(4, 0, "gate closed");
    enable = 1'b1;
    count_edges(4, 4, "gate open");
    enable = 1'b0;
    test_enable = 1'b1;
    count_edges(4, 4, "gate opened by test enable");
    test_enable = 1'b0;
    count_edges(4, 0, "gate closed again");

    // Enable changing while the clock is high
    @(posedge clk);
    #1;
    enable = 1'b1;
    #1;
    check(gclk === 1'b0, "no glitch from an enable raised while the clock is high");

    if (errors == 0) begin
      $display("UNIT PASS wrappers");
    end else begin
      $display("UNIT FAIL wrappers (%0d errors)", errors);
    end
    $finish;
  end

endmodule
