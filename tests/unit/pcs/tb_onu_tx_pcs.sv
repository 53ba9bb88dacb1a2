// Unit test of onu_tx_pcs
`timescale 1ps / 1ps

module tb_onu_tx_pcs;
  import onu_pkg::*;

  // Clocks: clk_tx 322.27 MHz (10G) or 39.0625 MHz (1G), clk_core 1.0625 GHz
  logic clk = 1'b0;
  logic clk_core = 1'b0;
  int   tx_half = 1552;

  always #(tx_half) clk = !clk;
  always #470 clk_core = !clk_core;

  logic                 rst;
  logic                 flush;
  logic                 cfg_us_1g;
  logic [15:0]          cfg_sync_blocks;
  logic [4:0]           fifo_wptr_gray;
  logic [4:0]           fifo_rptr_gray;
  logic [3:0]           fifo_raddr;
  logic [TXF_WIDTH-1:0] fifo_rdata;
  logic [31:0]          sd_tx_data;
  logic                 sd_tx_burst_en;

  onu_tx_pcs dut (
    .clk            (clk),
    .rst            (rst),
    .flush          (flush),
    .cfg_us_1g      (cfg_us_1g),
    .cfg_sync_blocks(cfg_sync_blocks),
    .fifo_wptr_gray (fifo_wptr_gray),
    .fifo_rptr_gray (fifo_rptr_gray),
    .fifo_raddr     (fifo_raddr),
    .fifo_rdata     (fifo_rdata),
    .sd_tx_data     (sd_tx_data),
    .sd_tx_burst_en (sd_tx_burst_en)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // Reference 8b/10b, tables written as abcdei and fghj with a and f in the top bit
  localparam logic [5:0] SIX_NEGATIVE [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam logic [5:0] SIX_POSITIVE [32] = '{
    6'b011000, 6'b100010, 6'b010010, 6'b110001, 6'b001010, 6'b101001, 6'b011001, 6'b000111,
    6'b000110, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b101000,
    6'b100100, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b000101,
    6'b001100, 6'b100110, 6'b010110, 6'b001001, 6'b001110, 6'b010001, 6'b100001, 6'b010100};
  localparam logic [3:0] FOUR_NEGATIVE [9] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110, 4'b0111};
  localparam logic [3:0] FOUR_POSITIVE [9] = '{
    4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b0001, 4'b1000};
  localparam logic [7:0]  K_OCTET [12] = '{
    8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
  localparam logic [9:0]  K_NEGATIVE [12] = '{
    10'b0011110100, 10'b0011111001, 10'b0011110101, 10'b0011110011,
    10'b0011110010, 10'b0011111010, 10'b0011110110, 10'b0011111000,
    10'b1110101000, 10'b1101101000, 10'b1011101000, 10'b0111101000};
  localparam logic [9:0]  K_POSITIVE [12] = '{
    10'b1100001011, 10'b1100000110, 10'b1100001010, 10'b1100001100,
    10'b1100001101, 10'b1100000101, 10'b1100001001, 10'b1100000111,
    10'b0001010111, 10'b0010010111, 10'b0100010111, 10'b1000010111};

  function automatic int ones(input logic [9:0] value);
    int count = 0;
    for (int b = 0; b < 10; b++)
      count += int'(value[b]);
    return count;
  endfunction

  // Returns the code in line order (a in bit 0) and updates the running disparity
  function automatic logic [9:0] reference_code(input logic control, input logic [7:0] octet, inout bit rd);
    logic [9:0] written;
    logic [9:0] line_order;
    if (control) begin
      written = '0;
      for (int i = 0; i < 12; i++)
        if (K_OCTET[i] == octet)
          written = rd ? K_POSITIVE[i] : K_NEGATIVE[i];
      if (ones(written) == 6)
        rd = 1'b1;
      else if (ones(written) == 4)
        rd = 1'b0;
    end else begin
      logic [4:0] x = octet[4:0];
      logic [2:0] y = octet[7:5];
      logic [5:0] six = rd ? SIX_POSITIVE[x] : SIX_NEGATIVE[x];
      logic [3:0] four;
      int four_index = int'(y);
      if (ones({4'b0, six}) == 4)
        rd = 1'b1;
      else if (ones({4'b0, six}) == 2)
        rd = 1'b0;
      if (y == 3'd7 && ((!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14))))
        four_index = 8;
      four = rd ? FOUR_POSITIVE[four_index] : FOUR_NEGATIVE[four_index];
      if (ones({6'b0, four}) == 3)
        rd = 1'b1;
      else if (ones({6'b0, four}) == 1)
        rd = 1'b0;
      written = {six, four};
    end
    for (int b = 0; b < 10; b++)
      line_order[b] = written[9 - b];
    return line_order;
  endfunction

  // Encoder checked alone over every data octet and control code in both disparities
  logic       enc_control;
  logic [7:0] enc_octet;
  logic       enc_rd_in;
  logic [9:0] enc_code;
  logic       enc_rd_out;

  onu_tx_pcs_enc8b10b u_enc (
    .control(enc_control),
    .octet  (enc_octet),
    .rd_in  (enc_rd_in),
    .code   (enc_code),
    .rd_out (enc_rd_out)
  );

  task automatic check_encoder();
    int checked = 0;
    for (int rd_start = 0; rd_start < 2; rd_start++) begin
      for (int value = 0; value < 256 + 12; value++) begin
        bit rd = 1'(rd_start);
        logic [9:0] expected;
        enc_control = (value >= 256);
        enc_octet = (value >= 256) ? K_OCTET[value - 256] : 8'(value);
        enc_rd_in = 1'(rd_start);
        #1;
        expected = reference_code(enc_control, enc_octet, rd);
        if (enc_code !== expected || enc_rd_out !== rd)
          fail($sformatf("8b/10b %s%02h rd %0d: %b rd %b, expected %b rd %b", enc_control ? "K" : "D",
                         enc_octet, rd_start, enc_code, enc_rd_out, expected, rd));
        checked++;
      end
    end
    $display("8b/10b encoder: %0d codes checked", checked);
  endtask

  // Framer model: 16 entries clocked by clk_core, written as the real framer does
  logic [TXF_WIDTH-1:0] storage [TXF_DEPTH];
  logic [4:0]           wptr;
  logic [4:0]           rptr_sync1;
  logic [4:0]           rptr_sync2;
  logic [TXF_WIDTH-1:0] pending [$];
  bit                   framer_reset = 1'b1;
  bit                   framer_pause = 1'b0;
  int                   write_gap = 0;
  int                   gap_count = 0;

  assign fifo_wptr_gray = wptr ^ (wptr >> 1);
  assign fifo_rdata = storage[fifo_raddr];

  always @(posedge clk_core) begin
    rptr_sync1 <= fifo_rptr_gray;
    rptr_sync2 <= rptr_sync1;
    if (framer_reset) begin
      wptr <= '0;
      for (int i = 0; i < TXF_DEPTH; i++)
        storage[i] <= '0;
      pending.delete();
    end else if (gap_count > 0) begin
      gap_count <= gap_count - 1;
    end else if (!framer_pause && pending.size() > 0
                 && (fifo_wptr_gray != {~rptr_sync2[4:3], rptr_sync2[2:0]})) begin
      storage[wptr[3:0]] <= pending.pop_front();
      wptr <= wptr + 5'd1;
      gap_count <= write_gap;
    end
  end

  // Expected bursts: units are 66-bit blocks (10G) or four {control, octet} codes (1G)
  localparam logic [65:0] SYNC_UNIT = {64'h4BEB_6F14_6AA3_0DF5, 2'b01};
  localparam logic [65:0] DELIMITER_UNIT = {64'hD3A6_0E9C_27B1_5F48, 2'b01};
  localparam logic [65:0] END_UNIT = {64'h2C59_F163_D84E_A0B7, 2'b01};
  localparam logic [35:0] SYNC_GROUP = {9'h050, 9'h1BC, 9'h050, 9'h1BC};
  localparam logic [35:0] END_GROUP = {9'h1F7, 9'h1F7, 9'h1F7, 9'h1FD};

  typedef struct {
    logic [65:0] units [$];
    bit          gigabit;
    int          first_entry_unit;
    bit          may_end_early;
    bit          cut_by_reset;
  } burst_t;

  burst_t expected_bursts [$];
  int     bursts_checked = 0;
  int     last_units_sent;

  function automatic logic [39:0] encode_group(input logic [35:0] group, inout bit rd);
    logic [39:0] bits;
    for (int c = 0; c < 4; c++)
      bits[10 * c +: 10] = reference_code(group[9 * c + 8], group[9 * c +: 8], rd);
    return bits;
  endfunction

  task automatic check_burst(input bit observed [$]);
    burst_t expected;
    int position = 0;
    bit rd = 1'b0;
    int width;
    int units_sent = 0;
    bit ended_early = 1'b0;
    if (expected_bursts.size() == 0) begin
      fail("a burst that no test expected");
      return;
    end
    expected = expected_bursts.pop_front();
    bursts_checked++;
    if (expected.cut_by_reset)
      return;
    width = expected.gigabit ? 40 : 66;
    foreach (expected.units[i]) begin
      logic [65:0] unit_bits;
      logic [65:0] end_bits;
      bit rd_end = rd;
      bit unit_match = 1'b1;
      bit end_match = 1'b1;
      unit_bits = expected.gigabit ? {26'd0, encode_group(expected.units[i][35:0], rd)} : expected.units[i];
      end_bits = expected.gigabit ? {26'd0, encode_group(END_GROUP, rd_end)} : END_UNIT;
      for (int b = 0; b < width; b++) begin
        bit seen = (position + b < observed.size()) ? observed[position + b] : 1'b0;
        if (seen != unit_bits[b])
          unit_match = 1'b0;
        if (seen != end_bits[b])
          end_match = 1'b0;
      end
      if (!unit_match && expected.may_end_early && end_match && i >= expected.first_entry_unit) begin
        position += width;
        ended_early = 1'b1;
        break;
      end
      if (!unit_match) begin
        fail($sformatf("burst %0d unit %0d differs at line bit %0d", bursts_checked, i, position));
        return;
      end
      position += width;
      units_sent++;
    end
    last_units_sent = units_sent;
    if (expected.may_end_early && !ended_early)
      fail($sformatf("burst %0d was expected to end early", bursts_checked));
    if (observed.size() != 32 * ((position + 31) / 32))
      fail($sformatf("burst %0d: %0d words with the enable, expected %0d", bursts_checked,
                     observed.size() / 32, (position + 31) / 32));
    for (int b = position; b < observed.size(); b++)
      if (observed[b])
        fail($sformatf("burst %0d: padding bit %0d is set", bursts_checked, b));
  endtask

  // Line monitor
  bit observed [$];
  bit in_burst = 1'b0;
  int tx_edge = 0;
  int burst_rise_edge;
  int burst_fall_edge;

  always @(posedge clk)
    tx_edge++;

  always @(negedge clk) begin
    if (sd_tx_burst_en === 1'b1) begin
      if (!in_burst)
        burst_rise_edge = tx_edge;
      in_burst = 1'b1;
      for (int b = 0; b < 32; b++)
        observed.push_back(sd_tx_data[b]);
    end else begin
      if (sd_tx_burst_en !== 1'b0)
        fail("sd_tx_burst_en is unknown");
      if (sd_tx_data !== 32'd0)
        fail($sformatf("sd_tx_data %h between bursts", sd_tx_data));
      if (in_burst) begin
        in_burst = 1'b0;
        burst_fall_edge = tx_edge;
        check_burst(observed);
        observed.delete();
      end
    end
  end

  // Burst builders
  function automatic logic [TXF_WIDTH-1:0] entry(input bit first, input bit last, input logic [65:0] unit);
    return {first, last, unit[1:0], unit[65:2]};
  endfunction

  function automatic logic [65:0] random_block();
    logic [65:0] unit;
    unit[1:0] = ($urandom_range(0, 7) == 0) ? 2'b01 : 2'b10;
    unit[65:2] = {$urandom, $urandom};
    return unit;
  endfunction

  function automatic logic [35:0] random_group();
    logic [35:0] group;
    for (int c = 0; c < 4; c++) begin
      if ($urandom_range(0, 5) == 0)
        group[9 * c +: 9] = {1'b1, K_OCTET[$urandom_range(0, 11)]};
      else
        group[9 * c +: 9] = {1'b0, 8'($urandom)};
    end
    return group;
  endfunction

  task automatic queue_burst(input bit gigabit, input int entries, input int sync, input bit may_end_early);
    burst_t burst;
    burst.gigabit = gigabit;
    burst.may_end_early = may_end_early;
    burst.cut_by_reset = 1'b0;
    for (int i = 0; i < sync; i++)
      burst.units.push_back(gigabit ? {30'd0, SYNC_GROUP} : SYNC_UNIT);
    if (!gigabit)
      burst.units.push_back(DELIMITER_UNIT);
    burst.first_entry_unit = burst.units.size();
    for (int i = 0; i < entries; i++) begin
      logic [65:0] unit;
      if (gigabit)
        unit = {30'd0, (i == entries - 1) ? END_GROUP : random_group()};
      else
        unit = random_block();
      burst.units.push_back(unit);
      if (gigabit)
        pending.push_back({i == 0, i == entries - 1, 30'd0, unit[35:0]});
      else
        pending.push_back(entry(i == 0, i == entries - 1, unit));
    end
    if (!gigabit)
      burst.units.push_back(END_UNIT);
    expected_bursts.push_back(burst);
  endtask

  task automatic wait_idle(input int limit);
    int cycles = 0;
    while ((expected_bursts.size() != 0 || in_burst || pending.size() != 0) && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles == limit)
      fail($sformatf("time-out with %0d bursts still expected", expected_bursts.size()));
    repeat (4) @(negedge clk);
  endtask

  task automatic reset_all(input bit gigabit, input int sync);
    rst = 1'b1;
    flush = 1'b1;
    framer_reset = 1'b1;
    cfg_us_1g = gigabit;
    cfg_sync_blocks = 16'(sync);
    tx_half = gigabit ? 12800 : 1552;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    flush = 1'b0;
    framer_reset = 1'b0;
    @(negedge clk);
  endtask

  // Depth from the synchronized write pointer showing the first-of-burst entry to the
  // enable, with the rest of the burst written slowly behind it
  int first_entry_edge;

  task automatic measure_start_depth();
    first_entry_edge = -1;
    write_gap = 40;
    queue_burst(1'b0, 8, 4, 1'b0);
    while (first_entry_edge < 0 && !in_burst) begin
      @(negedge clk);
      if (dut.wptr_sync != dut.rptr_q || dut.head_valid_q)
        first_entry_edge = tx_edge;
    end
    if (first_entry_edge < 0)
      fail("burst started before its first entry was in the crossing");
    write_gap = 0;
    wait_idle(2000);
    $display("start depth: enable rises %0d clk_tx edges after the synchronized pointer shows the first entry",
             burst_rise_edge - first_entry_edge);
    if (burst_rise_edge - first_entry_edge != 4)
      fail("start depth is not 4 edges");
  endtask

  // Flush after a number of burst words, and check when the enable falls
  int worst_flush_edges [2] = '{0, 0};

  task automatic flush_burst(input bit gigabit, input int words, input int limit);
    int flush_edge;
    queue_burst(gigabit, 60, int'(cfg_sync_blocks), 1'b1);
    while (!in_burst || observed.size() < 32 * words) @(negedge clk);
    flush = 1'b1;
    framer_reset = 1'b1;
    flush_edge = tx_edge + 1;
    repeat (12) @(negedge clk);
    flush = 1'b0;
    framer_reset = 1'b0;
    if (in_burst || burst_fall_edge - flush_edge > limit)
      fail($sformatf("enable fell %0d edges after the flush edge", burst_fall_edge - flush_edge));
    if (burst_fall_edge - flush_edge > worst_flush_edges[gigabit])
      worst_flush_edges[gigabit] = burst_fall_edge - flush_edge;
    wait_idle(4000);
  endtask

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL tb_onu_tx_pcs: time-out");
    $finish;
  end

  initial begin
    rst = 1'b1;
    flush = 1'b1;
    cfg_us_1g = 1'b0;
    cfg_sync_blocks = 16'd4;
    enc_control = 1'b0;
    enc_octet = '0;
    enc_rd_in = 1'b0;
    check_encoder();

    // 10G: long burst, short burst by its last mark, stray entries before a burst
    reset_all(1'b0, 4);
    queue_burst(1'b0, 40, 4, 1'b0);
    wait_idle(4000);
    queue_burst(1'b0, 3, 4, 1'b0);
    wait_idle(4000);
    pending.push_back(entry(1'b0, 1'b0, random_block()));
    pending.push_back(entry(1'b0, 1'b1, random_block()));
    queue_burst(1'b0, 10, 4, 1'b0);
    wait_idle(4000);
    measure_start_depth();

    // 10G underrun after 12 entries; the rest of that burst is dropped
    queue_burst(1'b0, 30, 4, 1'b1);
    framer_pause = 1'b1;
    for (int i = 0; i < 12; i++) begin
      framer_pause = 1'b0;
      @(posedge clk_core);
      while (pending.size() != 30 - i - 1) @(posedge clk_core);
      framer_pause = 1'b1;
    end
    repeat (200) @(negedge clk);
    framer_pause = 1'b0;
    wait_idle(4000);
    if (last_units_sent != 4 + 1 + 12)
      fail($sformatf("underrun burst sent %0d units, expected 17", last_units_sent));
    queue_burst(1'b0, 20, 4, 1'b0);
    wait_idle(4000);

    // 10G flush at every phase of the 33-word line pattern, then stray entries
    for (int trial = 0; trial < 33; trial++)
      flush_burst(1'b0, 20 + trial, 6);
    pending.push_back(entry(1'b0, 1'b0, random_block()));
    pending.push_back(entry(1'b0, 1'b0, random_block()));
    queue_burst(1'b0, 12, 4, 1'b0);
    wait_idle(4000);

    // 10G reset in mid-burst: enable falls at the first edge of the reset
    queue_burst(1'b0, 40, 4, 1'b0);
    expected_bursts[0].cut_by_reset = 1'b1;
    while (!in_burst || observed.size() < 32 * 10) @(negedge clk);
    rst = 1'b1;
    flush = 1'b1;
    framer_reset = 1'b1;
    @(negedge clk);
    if (sd_tx_burst_en !== 1'b0)
      fail("enable still high one edge into reset");
    wait_idle(100);

    // 1G: sync groups, no sync, underrun with the end codes in the running disparity
    reset_all(1'b1, 3);
    queue_burst(1'b1, 24, 3, 1'b0);
    wait_idle(2000);
    cfg_sync_blocks = 16'd0;
    repeat (4) @(negedge clk);
    queue_burst(1'b1, 6, 0, 1'b0);
    wait_idle(2000);
    for (int trial = 0; trial < 4; trial++) begin
      queue_burst(1'b1, 40, 0, 1'b1);
      framer_pause = 1'b1;
      for (int i = 0; i < 9 + trial; i++) begin
        framer_pause = 1'b0;
        @(posedge clk_core);
        while (pending.size() != 40 - i - 1) @(posedge clk_core);
        framer_pause = 1'b1;
      end
      repeat (40) @(negedge clk);
      framer_pause = 1'b0;
      wait_idle(2000);
      if (last_units_sent != 9 + trial)
        fail($sformatf("1G underrun burst sent %0d groups, expected %0d", last_units_sent, 9 + trial));
    end

    // 1G flush four times at every phase of the 5-word line pattern
    for (int trial = 0; trial < 20; trial++)
      flush_burst(1'b1, 10 + trial, 4);

    $display("flush: enable low at most %0d (10G) and %0d (1G) clk_tx edges after the first edge that samples it",
             worst_flush_edges[0], worst_flush_edges[1]);
    if (bursts_checked != 67)
      fail($sformatf("%0d bursts checked, expected 67", bursts_checked));
    if (errors == 0)
      $display("PASS tb_onu_tx_pcs: %0d bursts", bursts_checked);
    else
      $display("FAIL tb_onu_tx_pcs: %0d errors", errors);
    $finish;
  end

endmodule
