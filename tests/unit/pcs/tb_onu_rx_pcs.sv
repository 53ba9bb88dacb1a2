// Unit test of onu_rx_pcs
`timescale 1ps / 1ps

module tb_onu_rx_pcs;
  import onu_pkg::*;

  // Clocks: clk_rx 322.27 MHz, clk_core 1.0625 GHz
  logic clk = 1'b0;
  logic clk_core = 1'b0;

  always #1552 clk = !clk;
  always #470 clk_core = !clk_core;

  logic                 rst;
  logic                 flush;
  logic [31:0]          sd_rx_data;
  logic                 rx_lock;
  logic [3:0]           fifo_wptr_gray;
  logic [3:0]           fifo_rptr_gray;
  logic [2:0]           fifo_raddr;
  logic [RXF_WIDTH-1:0] fifo_rdata;

  onu_rx_pcs dut (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .sd_rx_data    (sd_rx_data),
    .rx_lock       (rx_lock),
    .fifo_wptr_gray(fifo_wptr_gray),
    .fifo_rptr_gray(fifo_rptr_gray),
    .fifo_raddr    (fifo_raddr),
    .fifo_rdata    (fifo_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // Line stream, bit 0 of word 0 first
  bit line_bits[$];
  int total_words;

  function automatic logic [31:0] line_word(input int index);
    logic [31:0] word;
    for (int b = 0; b < 32; b++)
      word[b] = (32 * index + b < line_bits.size()) ? line_bits[32 * index + b] : 1'b0;
    return word;
  endfunction

  int stream_junk;

  task automatic build_stream(input int junk_bits, input int blocks);
    bit value;
    stream_junk = junk_bits;
    line_bits.delete();
    for (int i = 0; i < junk_bits; i++)
      line_bits.push_back(1'($urandom));
    for (int block = 0; block < blocks; block++) begin
      value = 1'($urandom);
      line_bits.push_back(value);
      line_bits.push_back(!value);
      for (int b = 0; b < 64; b++)
        line_bits.push_back(1'($urandom));
    end
    // Trailing zeros, in which lock is lost again
    for (int i = 0; i < 32 * 64; i++)
      line_bits.push_back(1'b0);
    total_words = line_bits.size() / 32;
  endtask

  task automatic set_bad_headers(input int first_block, input int count);
    for (int block = first_block; block < first_block + count; block++)
      line_bits[stream_junk + 66 * block + 1] = line_bits[stream_junk + 66 * block];
  endtask

  // Lock model: written block positions, their lock restarts and lock changes by word
  int expected_position[$];
  bit expected_restart[$];
  int lock_change_word[$];
  bit lock_change_value[$];
  int model_locks;
  int model_losses;

  task automatic run_model();
    int position = 0;
    bit locked = 1'b0;
    int good = 0;
    int window = 0;
    int bad = 0;
    bit restart = 1'b1;
    expected_position.delete();
    expected_restart.delete();
    lock_change_word.delete();
    lock_change_value.delete();
    model_locks = 0;
    model_losses = 0;
    while (position + 66 <= line_bits.size()) begin
      bit header_good = line_bits[position] ^ line_bits[position + 1];
      int last_word = (position + 65) / 32;
      bit slip = 1'b0;
      if (!locked) begin
        if (header_good) begin
          good++;
          if (good == 24) begin
            locked = 1'b1;
            good = 0;
            window = 0;
            bad = 0;
            restart = 1'b1;
            model_locks++;
            lock_change_word.push_back(last_word);
            lock_change_value.push_back(1'b1);
          end
        end else begin
          good = 0;
          slip = 1'b1;
        end
      end else if (!header_good && bad == 15) begin
        locked = 1'b0;
        window = 0;
        bad = 0;
        slip = 1'b1;
        model_losses++;
        lock_change_word.push_back(last_word);
        lock_change_value.push_back(1'b0);
      end else begin
        expected_position.push_back(position);
        expected_restart.push_back(restart);
        restart = 1'b0;
        if (window == 63) begin
          window = 0;
          bad = 0;
        end else begin
          window++;
          if (!header_good)
            bad++;
        end
      end
      position += slip ? 67 : 66;
    end
  endtask

  // Edge count: word k of the stream is sampled by edge base_edge + k
  int rx_edge = 0;
  int base_edge;

  always @(posedge clk)
    rx_edge++;

  // Write pointer and lock monitor
  int write_edges[$];
  logic [3:0] last_wptr_gray = '0;
  bit expected_lock = 1'b0;
  int lock_event = 0;
  bit monitor_on = 1'b0;

  always @(negedge clk) begin
    if (rst || flush) begin
      last_wptr_gray = '0;
      write_edges.delete();
    end else if (fifo_wptr_gray != last_wptr_gray) begin
      logic [3:0] step = fifo_wptr_gray ^ last_wptr_gray;
      if ((step & (step - 4'd1)) != 4'd0)
        fail($sformatf("write pointer moved by more than one Gray step: %b to %b", last_wptr_gray, fifo_wptr_gray));
      write_edges.push_back(rx_edge);
      last_wptr_gray = fifo_wptr_gray;
    end
    if (monitor_on) begin
      if (lock_event < lock_change_word.size() && rx_edge == base_edge + lock_change_word[lock_event] + 2) begin
        expected_lock = lock_change_value[lock_event];
        lock_event++;
      end
      if (rx_lock !== expected_lock)
        fail($sformatf("rx_lock %b, expected %b at edge %0d", rx_lock, expected_lock, rx_edge - base_edge));
    end
  end

  // Core-side reader with its own two-flop synchronizer
  logic [3:0] wptr_sync1;
  logic [3:0] wptr_sync2;
  logic [3:0] rptr;
  bit reader_reset = 1'b1;
  bit reader_stall = 1'b0;
  int next_expected = 0;
  int entries_read = 0;
  int skips = 0;
  int restarts = 0;
  bit flush_seen = 1'b0;

  assign fifo_raddr = rptr[2:0];
  assign fifo_rptr_gray = rptr ^ (rptr >> 1);

  function automatic bit entry_matches(input int index, input logic [65:0] content);
    int position = expected_position[index];
    for (int b = 0; b < 66; b++)
      if (content[b] !== line_bits[position + b])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_entry(input logic [RXF_WIDTH-1:0] entry);
    logic [65:0] content;
    int found;
    int expected_edge;
    int write_edge;
    content = {entry[63:0], entry[65], entry[64]};
    found = next_expected;
    while (found < expected_position.size() && !entry_matches(found, content))
      found++;
    if (found == expected_position.size()) begin
      fail($sformatf("entry %0d matches no block written in lock", entries_read));
      return;
    end
    if (!entry[66]) begin
      if (found != next_expected || expected_restart[found])
        fail($sformatf("entry %0d: block %0d without restart, expected block %0d", entries_read, found, next_expected));
    end else begin
      restarts++;
      if (found == next_expected && !expected_restart[found] && !flush_seen)
        fail($sformatf("entry %0d: restart with no lock, drop or flush before it", entries_read));
      if (found != next_expected)
        skips++;
    end
    expected_edge = base_edge + (expected_position[found] + 65) / 32 + 2;
    if (write_edges.size() == 0) begin
      fail("entry read before its write pointer moved");
    end else begin
      write_edge = write_edges.pop_front();
      if (write_edge != expected_edge)
        fail($sformatf("block %0d: write pointer moved at edge %0d, expected %0d", found, write_edge, expected_edge));
    end
    next_expected = found + 1;
    flush_seen = 1'b0;
    entries_read++;
  endtask

  always @(posedge clk_core) begin
    wptr_sync1 <= fifo_wptr_gray;
    wptr_sync2 <= wptr_sync1;
    if (reader_reset) begin
      rptr <= '0;
    end else if (!reader_stall && (wptr_sync2 != fifo_rptr_gray)) begin
      check_entry(fifo_rdata);
      rptr <= rptr + 4'd1;
    end
  end

  // Stimulus
  task automatic start_stream();
    rst = 1'b1;
    flush = 1'b1;
    reader_reset = 1'b1;
    monitor_on = 1'b0;
    repeat (4) @(posedge clk);
    if (rx_lock !== 1'b0)
      fail("rx_lock high in reset");
    run_model();
    lock_event = 0;
    expected_lock = 1'b0;
    next_expected = 0;
    @(negedge clk);
    rst = 1'b0;
    flush = 1'b0;
    reader_reset = 1'b0;
    sd_rx_data = line_word(0);
    base_edge = rx_edge + 1;
    monitor_on = 1'b1;
  endtask

  task automatic drive_words(input int first, input int last);
    for (int w = first; w < last; w++) begin
      sd_rx_data = line_word(w);
      @(negedge clk);
    end
  endtask

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL tb_onu_rx_pcs: time-out");
    $finish;
  end

  initial begin
    int first_lock_block;
    int restarts_before;
    int entries_before;
    rst = 1'b1;
    flush = 1'b1;
    sd_rx_data = '0;

    // Hunt from a 13-bit offset. Then 15 bad headers keep lock, 16 bad headers at the
    // start of a window lose it, and 40 bad headers lose it again. Good headers follow
    // the 16 at once, so only the slip on loss of lock makes the hunt go round.
    build_stream(13, 2000);
    set_bad_headers(300, 15);
    run_model();
    first_lock_block = (expected_position[0] - stream_junk) / 66;
    set_bad_headers(first_lock_block + 64 * 8, 16);
    set_bad_headers(1100, 40);
    start_stream();
    if (model_locks != 3 || model_losses != 3)
      fail($sformatf("stream A has %0d locks and %0d losses, expected 3 and 3", model_locks, model_losses));
    if (lock_change_word[2] - lock_change_word[1] < 66 * 33 / 16)
      fail("stream A relocks too soon after the 16 bad headers");
    drive_words(0, 3200);
    restarts_before = restarts;
    reader_stall = 1'b1;
    drive_words(3200, 3400);
    reader_stall = 1'b0;
    drive_words(3400, total_words);
    repeat (20) @(negedge clk);
    if (skips == 0)
      fail("the stalled reader caused no drop");
    if (restarts - restarts_before != 1)
      fail($sformatf("%0d restarts after the stall, expected 1", restarts - restarts_before));
    if (entries_read < expected_position.size() - 400)
      fail($sformatf("stream A: only %0d of %0d blocks read", entries_read, expected_position.size()));
    $display("stream A: %0d blocks written in lock, %0d read, %0d restarts, %0d skips",
             expected_position.size(), entries_read, restarts, skips);

    // Reset while locked, then a crossing flush while locked
    build_stream(40, 600);
    start_stream();
    drive_words(0, 300);
    if (rx_lock !== 1'b1)
      fail("stream B is not locked before the reset");
    restarts = 0;
    skips = 0;
    entries_read = 0;
    start_stream();
    drive_words(0, 700);
    entries_before = entries_read;
    flush = 1'b1;
    reader_reset = 1'b1;
    flush_seen = 1'b1;
    drive_words(700, 706);
    flush = 1'b0;
    reader_reset = 1'b0;
    if (rx_lock !== 1'b1)
      fail("a flush dropped block lock");
    drive_words(706, total_words);
    repeat (20) @(negedge clk);
    if (restarts != 2)
      fail($sformatf("stream B: %0d restarts, expected 2 (lock and flush)", restarts));
    if (entries_read - entries_before < 200)
      fail("stream B: too few blocks after the flush");
    $display("stream B: %0d blocks written in lock, %0d read, %0d restarts",
             expected_position.size(), entries_read, restarts);

    if (errors == 0)
      $display("PASS tb_onu_rx_pcs");
    else
      $display("FAIL tb_onu_rx_pcs: %0d errors", errors);
    $finish;
  end

endmodule
