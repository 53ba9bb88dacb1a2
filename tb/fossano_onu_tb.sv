// Fossano-ONU top-level testbench: OLT, switch and SoC around the block
module fossano_onu_tb;
  import onu_tb_pkg::*;

  timeunit 1fs;
  timeprecision 1fs;

  // Fixed latencies of the specification
  localparam int DS_LATENCY_LIMIT_FEC = 300;
  localparam int DS_LATENCY_LIMIT_BYPASS = 12;

  // Receive crossing: the block whose last bit is on sd_rx_data in clk_rx cycle n is written
  // into the crossing at the rising edge that starts cycle n + RX_WRITE_CYCLES. A frame's
  // latency is counted from the crossing of its DA block, the block after the start block.
  localparam int RX_WRITE_CYCLES = 3;

  // Local time is the MPCPDU's timestamp plus TIME_OFFSET plus MPCP_CROSSING_QUANTA at the
  // crossing of the block MPCP_LOAD_BLOCK data blocks after the start block (the block with
  // timestamp octets 16 to 19), and a quantum starts at that clk_core edge.
  localparam int MPCP_LOAD_BLOCK = 3;
  localparam int MPCP_CROSSING_QUANTA = 3;

  // Transmit crossing: the entry with the first frame's DA is written at most GRANT_K_LIMIT
  // core edges after the grant match, DA_ENTRY_AFTER_FIRST edges after the first-of-burst
  // entry. The second clk_tx edge after a write shows the entry (TX_SYNC_EDGES), and
  // sd_tx_burst_en rises TX_START_EDGES clk_tx edges after that.
  localparam int GRANT_K_LIMIT = 6;
  localparam int DA_ENTRY_AFTER_FIRST_10G = 1;
  localparam int DA_ENTRY_AFTER_FIRST_1G = 2;
  localparam int TX_SYNC_EDGES = 2;
  localparam int TX_START_EDGES = 4;
  localparam int GRANT_K_SEARCH = 1024;

  // Reset effects at the ports, in edges of the port's clock. Flops reset synchronously, and a
  // sleeping region needs one edge for its gate to open, so outputs are judged from the third
  // edge of a reset on.
  localparam int RESET_OUTPUT_EDGES = 3;
  localparam int CORE_RESET_TO_TX_EDGES = 2;
  localparam int BURST_END_AFTER_RESET_EDGES = 8;

  // uni_us_ready falls once uni_us_valid has been low for 64 clk_core cycles; the idle count
  // and the ready flop add two edges. It stays low from a core reset until uni_us_valid.
  localparam int US_READY_IDLE_EDGES = 66;

  // uni_us_ready rises one cycle after uni_us_valid returns, or five cycles after it when the
  // queue manager's region sleeps. A return is timed once the bench has held uni_us_valid low
  // for US_RETURN_LOW_EDGES, clear of the idle count's two extra edges. The first word of
  // each frame carries the rule that the case expects (us_words.hex bits 23:22).
  localparam int US_RETURN_LOW_EDGES = 70;
  localparam int US_READY_AWAKE_EDGES = 1;
  localparam int US_READY_ASLEEP_EDGES = 5;
  localparam logic [1:0] READY_WITHIN = 2'd0;
  localparam logic [1:0] READY_AWAKE = 2'd1;
  localparam logic [1:0] READY_ASLEEP = 2'd2;
  localparam logic [1:0] READY_FREE = 2'd3;

  // Clocks in fs; half periods are multiples of 10 fs and the phases differ modulo 10 fs,
  // so no two clocks ever have an edge at the same instant.
  localparam longint RX_PERIOD_FS = 3103040;
  localparam longint TX_PERIOD_10G_FS = 3103040;
  localparam longint TX_PERIOD_1G_FS = 25600000;
  localparam longint REG_PERIOD_FS = 5000000;
  localparam longint CORE_PHASE_FS = 400000;
  localparam longint RX_PHASE_FS = 1300003;
  localparam longint TX_PHASE_FS = 2200006;
  localparam longint REG_PHASE_FS = 700009;
  localparam int RESET_RELEASE_CYCLE = 16;

  // Capacities of the case arrays
  localparam int RX_WORDS_MAX = 262144;
  localparam int DS_WORDS_MAX = 65536;
  localparam int DS_FRAMES_MAX = 8192;
  localparam int US_WORDS_MAX = 65536;
  localparam int EVENTS_MAX = 4096;
  localparam int GRANTS_MAX = 1024;
  localparam int US_FRAMES_MAX = 8192;
  localparam int US_EXPECTED_MAX = 131072;
  localparam int US_BURST_MAX = 262144;

  localparam int ERROR_LIMIT = 30;

  // A burst belongs to a grant when it rises from GRANT_EARLY_CYCLES clk_rx cycles before the
  // grant's start to GRANT_LATE_CYCLES after it (after the end of a discovery window). Local
  // time lags the OLT's by the receive latency, at most MPCP_LATENCY of the cases.
  localparam int GRANT_EARLY_CYCLES = 40;
  localparam int GRANT_LATE_CYCLES = 300;

  // A reset in a burst gives up when no burst rises within this many clk_tx cycles
  localparam int BURST_RESET_WAIT_EDGES = 20000;

  // Ports
  logic        clk_core;
  logic        clk_reg;
  logic        clk_rx;
  logic        clk_tx;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        rst_rx_n;
  logic        rst_tx_n;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [31:0] sd_rx_data;
  logic [31:0] sd_tx_data;
  logic        sd_tx_burst_en;
  logic [15:0] uni_ds_data;
  logic        uni_ds_valid;
  logic        uni_ds_first;
  logic        uni_ds_last;
  logic        uni_ds_odd;
  logic        uni_ds_error;
  logic [2:0]  uni_ds_link;
  logic        uni_ds_ready;
  logic [15:0] uni_us_data;
  logic        uni_us_valid;
  logic        uni_us_first;
  logic        uni_us_last;
  logic        uni_us_odd;
  logic [2:0]  uni_us_queue;
  logic        uni_us_ready;

  // Inputs reach the design INPUT_DELAY_FS after the bench changes them, as from a
  // real source. In a netlist the clocks pass through buffers, and without the delay
  // some flops of one clock took a new input value on the edge that launched it.
  localparam longint INPUT_DELAY_FS = 50000;

  logic rst_core_n_in;
  logic rst_reg_n_in;
  logic reg_req_in;
  logic reg_we_in;
  logic [11:0] reg_addr_in;
  logic [31:0] reg_wdata_in;
  logic test_mode_in;
  logic scan_en_in;
  logic [15:0] scan_in_in;
  logic rst_rx_n_in;
  logic rst_tx_n_in;
  logic [31:0] sd_rx_data_in;
  logic uni_ds_ready_in;
  logic [15:0] uni_us_data_in;
  logic uni_us_valid_in;
  logic uni_us_first_in;
  logic uni_us_last_in;
  logic uni_us_odd_in;
  logic [2:0] uni_us_queue_in;

  assign #(INPUT_DELAY_FS) rst_core_n_in = rst_core_n;
  assign #(INPUT_DELAY_FS) rst_reg_n_in = rst_reg_n;
  assign #(INPUT_DELAY_FS) reg_req_in = reg_req;
  assign #(INPUT_DELAY_FS) reg_we_in = reg_we;
  assign #(INPUT_DELAY_FS) reg_addr_in = reg_addr;
  assign #(INPUT_DELAY_FS) reg_wdata_in = reg_wdata;
  assign #(INPUT_DELAY_FS) test_mode_in = test_mode;
  assign #(INPUT_DELAY_FS) scan_en_in = scan_en;
  assign #(INPUT_DELAY_FS) scan_in_in = scan_in;
  assign #(INPUT_DELAY_FS) rst_rx_n_in = rst_rx_n;
  assign #(INPUT_DELAY_FS) rst_tx_n_in = rst_tx_n;
  assign #(INPUT_DELAY_FS) sd_rx_data_in = sd_rx_data;
  assign #(INPUT_DELAY_FS) uni_ds_ready_in = uni_ds_ready;
  assign #(INPUT_DELAY_FS) uni_us_data_in = uni_us_data;
  assign #(INPUT_DELAY_FS) uni_us_valid_in = uni_us_valid;
  assign #(INPUT_DELAY_FS) uni_us_first_in = uni_us_first;
  assign #(INPUT_DELAY_FS) uni_us_last_in = uni_us_last;
  assign #(INPUT_DELAY_FS) uni_us_odd_in = uni_us_odd;
  assign #(INPUT_DELAY_FS) uni_us_queue_in = uni_us_queue;

  fossano_onu dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n_in),
    .rst_reg_n      (rst_reg_n_in),
    .reg_req        (reg_req_in),
    .reg_we         (reg_we_in),
    .reg_addr       (reg_addr_in),
    .reg_wdata      (reg_wdata_in),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .test_mode      (test_mode_in),
    .scan_en        (scan_en_in),
    .scan_in        (scan_in_in),
    .scan_out       (scan_out),
    .clk_rx         (clk_rx),
    .clk_tx         (clk_tx),
    .rst_rx_n       (rst_rx_n_in),
    .rst_tx_n       (rst_tx_n_in),
    .sd_rx_data     (sd_rx_data_in),
    .sd_tx_data     (sd_tx_data),
    .sd_tx_burst_en (sd_tx_burst_en),
    .uni_ds_data    (uni_ds_data),
    .uni_ds_valid   (uni_ds_valid),
    .uni_ds_first   (uni_ds_first),
    .uni_ds_last    (uni_ds_last),
    .uni_ds_odd     (uni_ds_odd),
    .uni_ds_error   (uni_ds_error),
    .uni_ds_link    (uni_ds_link),
    .uni_ds_ready   (uni_ds_ready_in),
    .uni_us_data    (uni_us_data_in),
    .uni_us_valid   (uni_us_valid_in),
    .uni_us_first   (uni_us_first_in),
    .uni_us_last    (uni_us_last_in),
    .uni_us_odd     (uni_us_odd_in),
    .uni_us_queue   (uni_us_queue_in),
    .uni_us_ready   (uni_us_ready)
  );

  // Case files
  logic [31:0]  run_parameters[0:13];
  logic [31:0]  rx_words[0:RX_WORDS_MAX-1];
  logic [39:0]  ds_expected[0:DS_WORDS_MAX-1];
  logic [111:0] ds_frames[0:DS_FRAMES_MAX-1];
  logic [55:0]  us_words[0:US_WORDS_MAX-1];
  logic [119:0] events[0:EVENTS_MAX-1];
  logic [191:0] grants[0:GRANTS_MAX-1];
  logic [175:0] us_frames[0:US_FRAMES_MAX-1];
  logic [39:0]  us_expected[0:US_EXPECTED_MAX-1];
  logic [31:0]  us_burst[0:US_BURST_MAX-1];

  string test_name;
  string case_folder;
  int rx_word_count;
  int run_end_cycle;
  int ds_word_count;
  int ds_frame_count;
  int us_word_count;
  int event_count;
  int grant_count;
  int us_frame_count;
  int us_expected_count;
  int us_burst_count;
  bit gigabit_upstream;
  bit measure_throughput;
  int throughput_first;
  int throughput_last;

  // Bench state
  int error_count;
  bit setup_done;
  bit run_finished;
  longint core_period_fs;
  longint tx_period_fs;
  longint core_cycle;
  longint rx_cycle;
  longint tx_cycle;

  // Every verdict goes through here, so nothing is printed after it
  function automatic void stop_run(bit passed);
    if (run_finished) begin
      return;
    end
    run_finished = 1'b1;
    if (passed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // A string choice; the ?: operator would pad the shorter literal with spaces
  function automatic string choose(bit first, string when_set, string when_clear);
    if (first) begin
      return when_set;
    end
    return when_clear;
  endfunction

  function automatic void note(string message);
    if (!run_finished) begin
      $display("%s", message);
    end
  endfunction

  function automatic void fail(string message);
    if (run_finished) begin
      return;
    end
    error_count++;
    $display("ERROR at %0t fs, rx cycle %0d: %s", $time, rx_cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("Stopping after %0d errors", error_count);
      stop_run(1'b0);
    end
  endfunction

  // Lines of a case file that hold a value; -1 when the file can't be opened
  function automatic int value_lines(string path);
    int handle;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    count = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        count++;
      end
    end
    $fclose(handle);
    return count;
  endfunction

  function automatic bit load_count(int line, int limit, string name, output int count);
    count = int'(run_parameters[line]);
    if (count < 0 || count > limit) begin
      fail($sformatf("run.hex line %0d: %0d lines of %s do not fit in %0d", line, count, name,
                     limit));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Files are checked before $readmemh, because a missing or short file must fail the run
  function automatic bit read_case(string name, int lines);
    string path;
    int found;
    path = {case_folder, name};
    found = value_lines(path);
    if (found < 0) begin
      fail($sformatf("case file %s is missing", path));
      return 1'b0;
    end
    if (found != lines) begin
      fail($sformatf("case file %s has %0d values, run.hex gives %0d", path, found, lines));
      return 1'b0;
    end
    if (lines == 0) begin
      return 1'b1;
    end
    case (name)
      "run.hex": $readmemh(path, run_parameters, 0, lines - 1);
      "rx_words.hex": $readmemh(path, rx_words, 0, lines - 1);
      "ds_expected.hex": $readmemh(path, ds_expected, 0, lines - 1);
      "ds_frames.hex": $readmemh(path, ds_frames, 0, lines - 1);
      "us_words.hex": $readmemh(path, us_words, 0, lines - 1);
      "events.hex": $readmemh(path, events, 0, lines - 1);
      "grants.hex": $readmemh(path, grants, 0, lines - 1);
      "us_frames.hex": $readmemh(path, us_frames, 0, lines - 1);
      "us_expected.hex": $readmemh(path, us_expected, 0, lines - 1);
      default: $readmemh(path, us_burst, 0, lines - 1);
    endcase
    return 1'b1;
  endfunction

  // Run set-up
  initial begin
    error_count = 0;
    run_finished = 1'b0;
    setup_done = 1'b0;
    core_cycle = -1;
    rx_cycle = -1;
    tx_cycle = -1;
    if (set_up_run()) begin
      setup_done = 1'b1;
    end else begin
      stop_run(1'b0);
    end
  end

  function automatic bit set_up_run();
    real period_ns;
    bit ok;

    foreach (run_parameters[i]) begin
      run_parameters[i] = '1;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= plusarg");
      return 1'b0;
    end
    case_folder = {"tests/cases/", test_name, "/"};
    core_period_fs = 941180;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_fs = longint'(period_ns * 1.0e6 / 20.0) * 20;
    end

    ok = read_case("run.hex", 14);
    if (ok && run_parameters[0] !== 32'd1) begin
      fail($sformatf("run.hex has format version %0d, the bench reads version 1",
                     run_parameters[0]));
      ok = 1'b0;
    end
    ok = ok && load_count(1, RX_WORDS_MAX, "rx_words.hex", rx_word_count);
    ok = ok && load_count(2, RX_WORDS_MAX, "the run", run_end_cycle);
    ok = ok && load_count(3, DS_WORDS_MAX, "ds_expected.hex", ds_word_count);
    ok = ok && load_count(4, DS_FRAMES_MAX, "ds_frames.hex", ds_frame_count);
    ok = ok && load_count(5, US_WORDS_MAX, "us_words.hex", us_word_count);
    ok = ok && load_count(6, EVENTS_MAX, "events.hex", event_count);
    ok = ok && load_count(7, GRANTS_MAX, "grants.hex", grant_count);
    ok = ok && load_count(8, US_FRAMES_MAX, "us_frames.hex", us_frame_count);
    ok = ok && load_count(9, US_EXPECTED_MAX, "us_expected.hex", us_expected_count);
    ok = ok && load_count(10, US_BURST_MAX, "us_burst.hex", us_burst_count);
    ok = ok && read_case("rx_words.hex", rx_word_count);
    ok = ok && read_case("ds_expected.hex", ds_word_count);
    ok = ok && read_case("ds_frames.hex", ds_frame_count);
    ok = ok && read_case("us_words.hex", us_word_count);
    ok = ok && read_case("events.hex", event_count);
    ok = ok && read_case("grants.hex", grant_count);
    ok = ok && read_case("us_frames.hex", us_frame_count);
    ok = ok && read_case("us_expected.hex", us_expected_count);
    ok = ok && read_case("us_burst.hex", us_burst_count);
    if (!ok) begin
      return 1'b0;
    end

    gigabit_upstream = run_parameters[11][0];
    measure_throughput = run_parameters[11][1];
    throughput_first = int'(run_parameters[12]);
    throughput_last = int'(run_parameters[13]);
    tx_period_fs = gigabit_upstream ? TX_PERIOD_1G_FS : TX_PERIOD_10G_FS;
    check_case_tables();
    note($sformatf("Run %s: %0d rx words, %0d downstream frames, %0d upstream words, %0d events, %0d grants",
                   test_name, rx_word_count, ds_frame_count, us_word_count, event_count,
                   grant_count));
    return error_count == 0;
  endfunction

  function automatic bit rx_bit(longint position);
    return rx_words[int'(position / 32)][int'(position % 32)];
  endfunction

  // Whether a start block with the EPON preamble begins at a bit of the receive stream. Its
  // payload is descrambled with the last 58 bits of the block before it, parity blocks skipped.
  function automatic bit start_block_at(longint position);
    longint previous;
    logic [57:0] history;
    logic [63:0] plain;
    bit scrambled;
    if (!(rx_bit(position) && !rx_bit(position + 1))) begin
      return 1'b0;
    end
    previous = position - 66;
    while (previous >= 0 && rx_bit(previous) == rx_bit(previous + 1) && previous > position - 66 * 6) begin
      previous -= 66;
    end
    if (previous < 0 || rx_bit(previous) == rx_bit(previous + 1)) begin
      return 1'b0;
    end
    for (int i = 0; i < 58; i++) begin
      history[i] = rx_bit(previous + 65 - i);
    end
    for (int i = 0; i < 64; i++) begin
      scrambled = rx_bit(position + 2 + i);
      plain[i] = scrambled ^ history[38] ^ history[57];
      history = {history[56:0], scrambled};
    end
    return plain[39:0] == 40'h55_55_D5_55_78;
  endfunction

  // The last bit of a frame's start block. ds_frames.hex gives only its clk_rx cycle, so we
  // look for the preamble there, or else for the block grid of the sync headers around it;
  // -1 when there is neither.
  function automatic longint start_block_end(int f);
    longint start_end;
    longint position;
    longint best_end;
    int score;
    int best_score;
    for (int b = 0; b < 32; b++) begin
      start_end = 32 * longint'(ds_frames[f][95:64]) + b;
      if (start_end >= 65 && start_end < 32 * longint'(rx_word_count)
          && start_block_at(start_end - 65)) begin
        return start_end;
      end
    end
    best_score = -1;
    best_end = -1;
    for (int b = 0; b < 32; b++) begin
      start_end = 32 * longint'(ds_frames[f][95:64]) + b;
      if (start_end < 65 || start_end + 66 >= 32 * longint'(rx_word_count)) begin
        continue;
      end
      if (!(rx_bit(start_end - 65) && !rx_bit(start_end - 64))) begin
        continue;
      end
      score = 0;
      for (int k = -8; k <= 8; k++) begin
        position = start_end - 65 + 66 * k;
        if (k != 0 && position >= 0 && position + 1 < 32 * longint'(rx_word_count)) begin
          score += int'(rx_bit(position) != rx_bit(position + 1));
        end
      end
      if (score > best_score) begin
        best_score = score;
        best_end = start_end;
      end
    end
    return best_score >= 10 ? best_end : -1;
  endfunction

  // The clk_rx cycle that completes the data or control block count blocks after the start
  // block; parity blocks (sync header 00 or 11) are not counted.
  function automatic longint block_cycle(longint start_end, int count);
    longint position;
    int seen;
    if (start_end < 0) begin
      return -1;
    end
    position = start_end;
    seen = 0;
    while (seen < count) begin
      position += 66;
      if (position >= 32 * longint'(rx_word_count)) begin
        return -1;
      end
      if (rx_bit(position - 65) != rx_bit(position - 64)) begin
        seen++;
      end
    end
    return position / 32;
  endfunction

  // Tracked blocks in line order: 2f is the DA block of frame f, 2f+1 its load block
  function automatic void schedule_crossings();
    longint start_end;
    longint cycle;
    int item;
    tracked_count = 0;
    for (int f = 0; f < ds_frame_count; f++) begin
      start_end = start_block_end(f);
      if (start_end < 0 && !ds_frames[f][98]) begin
        fail($sformatf("no block grid around the start block of ds_frames.hex line %0d", f));
      end
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 1 && ds_frames[f][111:104] != 8'd4) begin
          continue;
        end
        cycle = block_cycle(start_end, kind == 0 ? 1 : MPCP_LOAD_BLOCK);
        if (cycle < 0) begin
          continue;
        end
        item = tracked_count;
        while (item > 0 && tracked_cycle[item - 1] > cycle) begin
          tracked_cycle[item] = tracked_cycle[item - 1];
          tracked_id[item] = tracked_id[item - 1];
          item--;
        end
        tracked_cycle[item] = cycle;
        tracked_id[item] = 2 * f + kind;
        tracked_count++;
      end
    end
  endfunction

  // Consistency of the tables the checks rely on
  function automatic void check_case_tables();
    int previous;
    previous = -1;
    for (int i = 0; i < ds_frame_count; i++) begin
      if (int'(ds_frames[i][95:64]) < previous) begin
        fail($sformatf("ds_frames.hex line %0d is out of line order", i));
      end
      previous = int'(ds_frames[i][95:64]);
      if (int'(ds_frames[i][63:32]) + int'(ds_frames[i][31:16]) > ds_word_count) begin
        fail($sformatf("ds_frames.hex line %0d points past ds_expected.hex", i));
      end
    end
    schedule_crossings();
    for (int i = 0; i < us_frame_count; i++) begin
      if (int'(us_frames[i][63:32]) + int'(us_frames[i][31:16]) > us_expected_count) begin
        fail($sformatf("us_frames.hex line %0d points past us_expected.hex", i));
      end
    end
    if (run_end_cycle > rx_word_count) begin
      fail("run.hex ends the run after the last rx word");
    end
  endfunction

  // Clocks; each counter is the index of the latest rising edge and moves just before it
  initial begin
    clk_core = 1'b0;
    wait (setup_done);
    #(CORE_PHASE_FS - $time);
    forever begin
      core_cycle++;
      clk_core = 1'b1;
      #(core_period_fs / 2);
      clk_core = 1'b0;
      #(core_period_fs - core_period_fs / 2);
    end
  end

  initial begin
    clk_rx = 1'b0;
    wait (setup_done);
    #(RX_PHASE_FS - $time);
    forever begin
      rx_cycle++;
      clk_rx = 1'b1;
      #(RX_PERIOD_FS / 2);
      clk_rx = 1'b0;
      #(RX_PERIOD_FS - RX_PERIOD_FS / 2);
    end
  end

  initial begin
    clk_tx = 1'b0;
    wait (setup_done);
    #(TX_PHASE_FS - $time);
    forever begin
      tx_cycle++;
      clk_tx = 1'b1;
      #(tx_period_fs / 2);
      clk_tx = 1'b0;
      #(tx_period_fs - tx_period_fs / 2);
    end
  end

  initial begin
    clk_reg = 1'b0;
    wait (setup_done);
    #(REG_PHASE_FS - $time);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD_FS / 2);
      clk_reg = 1'b0;
      #(REG_PERIOD_FS - REG_PERIOD_FS / 2);
    end
  end

  function automatic longint core_edge_fs(longint cycle);
    return CORE_PHASE_FS + cycle * core_period_fs;
  endfunction

  // Index of the first clk_tx rising edge after a time; edges never fall on it
  function automatic longint tx_edge_after(longint time_fs);
    if (time_fs < TX_PHASE_FS) begin
      return 0;
    end
    return (time_fs - TX_PHASE_FS) / tx_period_fs + 1;
  endfunction

  // Fixed test inputs
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Resets, all released together after cycle 16 of clk_rx and then driven by events
  bit core_reset_by_event;

  initial begin
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_by_event = 1'b0;
    wait (setup_done);
    wait (rx_cycle == RESET_RELEASE_CYCLE);
    #(RX_PERIOD_FS / 4);
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_reg_n = 1'b1;
  end

  // ------------------------------------------------------------------------------------------
  // Downstream line, and the bench's copy of the receive crossing
  // ------------------------------------------------------------------------------------------

  int rx_marks;
  int tracked_count;
  int tracked_written;
  int tracked_seen;
  longint tracked_cycle[0:2*DS_FRAMES_MAX-1];
  int tracked_id[0:2*DS_FRAMES_MAX-1];
  longint crossing_cycle[0:2*DS_FRAMES_MAX-1];
  int sync_first;
  int sync_second;

  initial begin
    sd_rx_data = '0;
    rx_marks = 0;
    tracked_written = 0;
    tracked_seen = 0;
    sync_first = 0;
    sync_second = 0;
    foreach (crossing_cycle[i]) begin
      crossing_cycle[i] = -1;
    end
  end

  always @(posedge clk_rx) begin
    if (rx_cycle < rx_word_count) begin
      sd_rx_data <= rx_words[rx_cycle];
    end else begin
      sd_rx_data <= rx_words[rx_word_count - 1];
    end
    while (tracked_written < tracked_count
           && tracked_cycle[tracked_written] + RX_WRITE_CYCLES <= rx_cycle) begin
      rx_marks <= tracked_written + 1;
      tracked_written++;
    end
  end

  // Two-flop synchronizer copy: a write is seen at the second clk_core edge after it
  always @(posedge clk_core) begin
    sync_second = sync_first;
    sync_first = rx_marks;
    while (tracked_seen < sync_second) begin
      crossing_cycle[tracked_id[tracked_seen]] = core_cycle;
      tracked_seen++;
    end
  end

  // ------------------------------------------------------------------------------------------
  // Downstream UNI: sink and frame checks
  // ------------------------------------------------------------------------------------------

  logic [39:0] ds_received[$];
  longint ds_first_cycle;
  bit ds_in_frame;
  int ds_next_frame;
  int ds_frames_seen;
  int ds_latency_fec;
  int ds_latency_bypass;
  int ds_latency_fec_count;
  int ds_latency_bypass_count;
  int ds_frame_latency[0:DS_FRAMES_MAX-1];
  bit ds_ready_request;
  int core_reset_edges;
  bit core_reset_acted;

  // Stall of operation 0x22: the clk_rx cycles that complete its two blocks (the first -1 when
  // no stall is set up), the cycles after their crossing events, and the edges that follow
  longint stall_fall_block;
  longint stall_rise_block;
  int stall_fall_after;
  int stall_rise_after;
  longint stall_fall_edge;
  longint stall_rise_edge;
  longint rx_seen_first;
  longint rx_seen_second;
  bit stalled;

  initial begin
    uni_ds_ready = 1'b1;
    ds_ready_request = 1'b1;
    stall_fall_block = -1;
    stall_rise_block = -1;
    stall_fall_edge = -1;
    stall_rise_edge = -1;
    rx_seen_first = -1;
    rx_seen_second = -1;
    ds_in_frame = 1'b0;
    ds_next_frame = 0;
    ds_frames_seen = 0;
    ds_latency_fec = -1;
    ds_latency_bypass = -1;
    ds_latency_fec_count = 0;
    ds_latency_bypass_count = 0;
    foreach (ds_frame_latency[i]) begin
      ds_frame_latency[i] = -1;
    end
    ds_first_cycle = 0;
    core_reset_edges = 0;
    core_reset_acted = 1'b0;
  end

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end

    // Ports of a core in reset
    if (core_reset_edges >= RESET_OUTPUT_EDGES && setup_done) begin
      if (uni_ds_valid !== 1'b0) begin
        fail("uni_ds_valid is not low while rst_core_n is low");
      end
      if (uni_us_ready !== 1'b0) begin
        fail("uni_us_ready is not low while rst_core_n is low");
      end
    end
    if (rst_core_n === 1'b1 && core_cycle > 0 && rx_cycle > RESET_RELEASE_CYCLE) begin
      if ($isunknown(uni_ds_valid)) begin
        fail("uni_ds_valid is unknown");
      end
      if ($isunknown(uni_us_ready)) begin
        fail("uni_us_ready is unknown");
      end
    end

    // Outputs mean nothing before the first reset has acted.
    if (core_reset_edges >= RESET_OUTPUT_EDGES) begin
      core_reset_acted = 1'b1;
    end
    if (core_reset_acted && uni_ds_valid === 1'b1 && uni_ds_ready === 1'b1) begin
      ds_take_word();
    end

    // A core reset ends the frame in flight without a last word
    if (core_reset_edges == RESET_OUTPUT_EDGES - 1 && ds_in_frame) begin
      ds_in_frame = 1'b0;
      ds_match_frame(1'b1);
    end

    // Stall on crossing events. The copy of rx_cycle passes two flops like the receive
    // crossing's pointer, so a block crosses at the edge where the copy reaches its write.
    rx_seen_second = rx_seen_first;
    rx_seen_first = rx_cycle;
    if (stall_fall_block >= 0) begin
      if (stall_fall_edge < 0 && rx_seen_second >= stall_fall_block + RX_WRITE_CYCLES) begin
        stall_fall_edge = core_cycle + stall_fall_after;
      end
      if (stall_rise_edge < 0 && rx_seen_second >= stall_rise_block + RX_WRITE_CYCLES) begin
        stall_rise_edge = core_cycle + stall_rise_after;
      end
      if (stall_rise_edge >= 0 && core_cycle >= stall_rise_edge) begin
        stall_fall_block = -1;
      end
    end
    stalled = stall_fall_edge >= 0 && core_cycle >= stall_fall_edge
              && (stall_rise_edge < 0 || core_cycle < stall_rise_edge);
    uni_ds_ready <= ds_ready_request && !stalled;
  end

  task automatic ds_take_word();
    logic [39:0] word;
    if ($isunknown({uni_ds_first, uni_ds_last, uni_ds_odd, uni_ds_error, uni_ds_link})) begin
      fail("a downstream UNI word has unknown flags");
    end
    word = '0;
    word[15:0] = uni_ds_data;
    word[16] = uni_ds_first;
    word[17] = uni_ds_last;
    word[18] = uni_ds_odd;
    word[19] = uni_ds_error;
    word[22:20] = uni_ds_link;
    if (uni_ds_first === 1'b1) begin
      if (ds_in_frame) begin
        fail($sformatf("uni_ds_first inside a frame after %0d words", ds_received.size()));
      end
      ds_received.delete();
      ds_in_frame = 1'b1;
      ds_first_cycle = core_cycle;
    end else if (!ds_in_frame) begin
      fail("a downstream UNI word outside a frame");
      return;
    end
    ds_received.push_back(word);
    if (uni_ds_last === 1'b1) begin
      ds_in_frame = 1'b0;
      ds_match_frame(1'b0);
    end
  endtask

  // Whether the received frame is ds_frames line f
  function automatic bit ds_frame_matches(int f, bit by_reset, output string why);
    int words;
    int first_line;
    bit may_cut;
    logic [39:0] expected;
    logic [39:0] got;
    words = int'(ds_frames[f][31:16]);
    first_line = int'(ds_frames[f][63:32]);
    may_cut = ds_frames[f][97];
    why = "";
    if (ds_received.size() > words || (ds_received.size() < words && !may_cut)
        || (by_reset && !may_cut)) begin
      why = $sformatf("%0d words where %0d are expected", ds_received.size(), words);
      return 1'b0;
    end
    foreach (ds_received[i]) begin
      expected = ds_expected[first_line + i];
      got = ds_received[i];
      if (by_reset && i == ds_received.size() - 1) begin
        continue;
      end
      if (i == ds_received.size() - 1 && ds_received.size() < words) begin
        if (!got[17] || !got[19]) begin
          why = $sformatf("cut after %0d words without uni_ds_error", i + 1);
          return 1'b0;
        end
      end else begin
        if (got[22:16] != expected[22:16]) begin
          why = $sformatf("word %0d flags %b link %0d, expected flags %b link %0d", i,
                          got[19:16], got[22:20], expected[19:16], expected[22:20]);
          return 1'b0;
        end
        if (!expected[23]) begin
          if (got[15:8] != expected[15:8] || (!expected[18] && got[7:0] != expected[7:0])) begin
            why = $sformatf("word %0d is %h, expected %h", i, got[15:0], expected[15:0]);
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void ds_match_frame(bit by_reset);
    int f;
    string why;
    string first_why;
    int latency;
    int limit;
    bit fec;

    // Optional lines may be skipped, others not
    f = ds_next_frame;
    first_why = "";
    while (f < ds_frame_count) begin
      if (ds_frame_matches(f, by_reset, why)) begin
        break;
      end
      if (first_why == "") begin
        first_why = $sformatf("line %0d: %s", f, why);
      end
      if (!ds_frames[f][96]) begin
        f = ds_frame_count;
        break;
      end
      f++;
    end
    if (f >= ds_frame_count) begin
      fail($sformatf("downstream frame of %0d words (octets 14 and 15: %h) matches no expected frame; %s",
                     ds_received.size(),
                     ds_received.size() > 7 ? ds_received[7][15:0] : 16'hFFFF, first_why));

      // Go on after the line whose index octets (14 and 15) the frame carries, so one fault
      // is reported once
      if (ds_received.size() > 7) begin
        for (int line = ds_next_frame; line < ds_frame_count; line++) begin
          if (ds_frames[line][31:16] > 7
              && ds_expected[int'(ds_frames[line][63:32]) + 7][15:0] == ds_received[7][15:0]) begin
            ds_next_frame = line + 1;
            break;
          end
        end
      end
      return;
    end
    ds_next_frame = f + 1;
    ds_frames_seen++;

    // Fixed latency from the receive crossing to the first UNI word
    if (!ds_frames[f][98] && !by_reset) begin
      fec = ds_frames[f][99];
      limit = fec ? DS_LATENCY_LIMIT_FEC : DS_LATENCY_LIMIT_BYPASS;
      if (crossing_cycle[2 * f] < 0) begin
        fail($sformatf("frame %0d reached the UNI before its DA block crossed", f));
        return;
      end
      latency = int'(ds_first_cycle - crossing_cycle[2 * f]);
      ds_frame_latency[f] = latency;
      if (latency > limit || latency < 0) begin
        fail($sformatf("frame %0d latency %0d cycles, limit %0d (FEC %s)", f, latency, limit,
                       choose(fec, "on", "off")));
      end
      if (fec) begin
        if (ds_latency_fec >= 0 && latency != ds_latency_fec) begin
          fail($sformatf("frame %0d latency %0d cycles with FEC, earlier frames %0d", f, latency,
                         ds_latency_fec));
        end
        ds_latency_fec = latency;
        ds_latency_fec_count++;
      end else begin
        if (ds_latency_bypass >= 0 && latency != ds_latency_bypass) begin
          fail($sformatf("frame %0d latency %0d cycles in bypass, earlier frames %0d", f, latency,
                         ds_latency_bypass));
        end
        ds_latency_bypass = latency;
        ds_latency_bypass_count++;
      end
    end
  endfunction

  // ------------------------------------------------------------------------------------------
  // Upstream UNI: source and throughput
  // ------------------------------------------------------------------------------------------

  int us_next;
  int us_accepted;
  longint us_first_accept_cycle;
  longint us_last_accept_cycle;
  int us_block_accepted;
  longint us_block_first_cycle;
  longint us_block_last_cycle;
  int us_idle_edges;
  logic [1:0] us_offer_rule;
  int us_low_edges;
  int us_return_edges;
  logic [1:0] us_return_rule;
  int us_return_word;
  int us_returns_timed[4];

  initial begin
    us_idle_edges = US_READY_IDLE_EDGES;
    us_offer_rule = READY_WITHIN;
    us_low_edges = 0;
    us_return_edges = -1;
    us_return_rule = READY_WITHIN;
    us_returns_timed = '{default: 0};
    uni_us_valid = 1'b0;
    uni_us_data = '0;
    uni_us_first = 1'b0;
    uni_us_last = 1'b0;
    uni_us_odd = 1'b0;
    uni_us_queue = '0;
    us_next = 0;
    us_accepted = 0;
    us_block_accepted = 0;
    us_first_accept_cycle = -1;
    us_last_accept_cycle = -1;
    us_block_first_cycle = -1;
    us_block_last_cycle = -1;
  end

  // Ready without an offer
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      us_idle_edges = US_READY_IDLE_EDGES;
    end else begin
      if (us_idle_edges < US_READY_IDLE_EDGES) begin
        us_idle_edges++;
      end
      if (us_idle_edges >= US_READY_IDLE_EDGES && uni_us_ready === 1'b1) begin
        fail($sformatf("uni_us_ready is high %0d or more cycles after uni_us_valid was last high",
                       US_READY_IDLE_EDGES));
      end
      if (uni_us_valid === 1'b1) begin
        us_idle_edges = 0;
      end
    end
  end

  always @(posedge clk_core) begin
    if (uni_us_valid === 1'b1 && uni_us_ready === 1'b1) begin
      if (us_first_accept_cycle < 0) begin
        us_first_accept_cycle = core_cycle;
      end
      us_last_accept_cycle = core_cycle;
      if (measure_throughput && us_next >= throughput_first && us_next <= throughput_last) begin
        if (us_block_first_cycle < 0) begin
          us_block_first_cycle = core_cycle;
        end
        us_block_last_cycle = core_cycle;
        us_block_accepted++;
      end
      us_accepted++;
      us_next++;
    end
    if (setup_done && us_next < us_word_count && rx_cycle >= longint'(us_words[us_next][55:24])) begin
      uni_us_valid <= 1'b1;
      uni_us_data <= us_words[us_next][15:0];
      uni_us_first <= us_words[us_next][16];
      uni_us_last <= us_words[us_next][17];
      uni_us_odd <= us_words[us_next][18];
      uni_us_queue <= us_words[us_next][21:19];
      us_offer_rule <= us_words[us_next][23:22];
    end else begin
      uni_us_valid <= 1'b0;
    end
  end

  // Ready after a return of uni_us_valid
  function automatic void check_us_return(int edges);
    string expected;
    bit wrong;

    case (us_return_rule)
      READY_AWAKE: begin
        wrong = edges != US_READY_AWAKE_EDGES;
        expected = "1 cycle, the queue manager being awake";
      end
      READY_ASLEEP: begin
        wrong = edges != US_READY_ASLEEP_EDGES;
        expected = "5 cycles, the queue manager being asleep";
      end
      default: begin
        wrong = edges < US_READY_AWAKE_EDGES || edges > US_READY_ASLEEP_EDGES;
        expected = "1 to 5 cycles";
      end
    endcase
    if (wrong) begin
      fail($sformatf("uni_us_ready rises %s after uni_us_valid returns with word %0d, expected %s",
                     edges > US_READY_ASLEEP_EDGES ? "more than 5 cycles"
                       : $sformatf("%0d %s", edges, choose(edges == 1, "cycle", "cycles")),
                     us_return_word, expected));
    end
    us_returns_timed[us_return_rule]++;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      us_low_edges = 0;
      us_return_edges = -1;
    end else if (us_return_edges >= 0) begin
      us_return_edges++;
      if (uni_us_ready === 1'b1 || us_return_edges > US_READY_ASLEEP_EDGES) begin
        check_us_return(us_return_edges);
        us_return_edges = -1;
      end
    end else if (uni_us_valid === 1'b1) begin
      if (us_low_edges >= US_RETURN_LOW_EDGES && us_offer_rule != READY_FREE && setup_done) begin
        us_return_edges = 0;
        us_return_rule = us_offer_rule;
        us_return_word = us_next;
      end
      us_low_edges = 0;
    end else begin
      us_low_edges++;
    end
  end

  // Takes from an empty queue
  // The checker bound into the queue manager samples rd_start on the falling edge before, and
  // the take acts at this edge. The checker looks inside the design, so it is left out of the
  // sign-off runs and built in only by make check-queue-takes.
  function automatic void check_queue_takes();
    while (empty_take_queues.size() != 0) begin
      fail($sformatf("the framer takes from queue %0d, whose frame count is 0",
                     empty_take_queues.pop_front()));
    end
  endfunction

  always @(posedge clk_core) begin
    check_queue_takes();
  end

  // ------------------------------------------------------------------------------------------
  // Register port and events
  // ------------------------------------------------------------------------------------------

  int event_next;
  bit events_done;
  int reg_reset_edges;
  int core_reset_reg_edges;
  bit reg_ack_before;
  logic [15:0] sync_length;
  logic [15:0] time_offset;
  int accesses;

  initial begin
    accesses = 0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    event_next = 0;
    events_done = 1'b0;
    reg_reset_edges = 0;
    core_reset_reg_edges = 0;
    reg_ack_before = 1'b0;
    sync_length = 16'd64;
    time_offset = 16'd0;
  end

  always @(posedge clk_reg) begin
    if (rst_reg_n === 1'b0) begin
      reg_reset_edges++;
    end else begin
      reg_reset_edges = 0;
    end
    if (rst_core_n === 1'b0) begin
      core_reset_reg_edges++;
    end else begin
      core_reset_reg_edges = 0;
    end
    if (core_reset_reg_edges > RESET_OUTPUT_EDGES && reg_ack === 1'b1 && !reg_ack_before) begin
      fail("reg_ack rises while rst_core_n is low");
    end
    reg_ack_before = reg_ack === 1'b1;
    if (reg_reset_edges >= RESET_OUTPUT_EDGES) begin
      if (reg_ack !== 1'b0) begin
        fail("reg_ack is not low while rst_reg_n is low");
      end
      if (reg_irq !== 1'b0) begin
        fail("reg_irq is not low while rst_reg_n is low");
      end
    end
  end

  // Register names for messages
  function automatic string register_name(logic [15:0] address);
    case (address)
      16'h002: return "IRQ_STATUS";
      16'h004: return "STATUS";
      16'h005: return "LOCAL_TIME";
      16'h04A: return "GATEs accepted";
      16'h04B: return "grants dropped";
      16'h04C: return "grants discarded late";
      16'h04D: return "drift alarms";
      16'h04E: return "registrations";
      16'h04F: return "MPCP frames discarded";
      16'h050: return "US frames sent";
      16'h051: return "US bursts sent";
      16'h052: return "US ingress drops";
      16'h053: return "REPORTs sent";
      default: return "";
    endcase
  endfunction

  function automatic string register_label(logic [15:0] address);
    if (register_name(address) == "") begin
      return $sformatf("0x%03h", address);
    end
    return $sformatf("0x%03h (%s)", address, register_name(address));
  endfunction

  // One four-phase access; the fields and reg_req change together, after a clk_reg edge
  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data,
                                 output logic [31:0] read_data, output bit ok);
    int waited;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    ok = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 4000);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for %s of 0x%03h", choose(write, "a write", "a read"), address));
      reg_req <= 1'b0;
      return;
    end
    read_data = reg_rdata;
    if (!write && $isunknown(read_data)) begin
      fail($sformatf("read of 0x%03h returns unknown bits %h", address, read_data));
    end

    // Every third access keeps reg_req high for one more edge, and reg_ack must wait for it
    accesses++;
    if (accesses % 3 == 0) begin
      @(posedge clk_reg);
      if (reg_ack !== 1'b1 && rst_reg_n === 1'b1) begin
        fail($sformatf("reg_ack falls before reg_req after the access to 0x%03h", address));
      end
    end
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 4000);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high after the access to 0x%03h", address));
      return;
    end
    ok = 1'b1;
  endtask

  task automatic domain_reset(int domain, int cycles);
    case (domain)
      0: begin
        rst_core_n = 1'b0;
        core_reset_by_event = 1'b1;
        repeat (cycles) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      1: begin
        rst_rx_n = 1'b0;
        repeat (cycles) @(posedge clk_rx);
        @(negedge clk_rx);
        rst_rx_n = 1'b1;
      end
      2: begin
        rst_tx_n = 1'b0;
        repeat (cycles) @(posedge clk_tx);
        @(negedge clk_tx);
        rst_tx_n = 1'b1;
      end
      3: begin
        rst_reg_n = 1'b0;
        repeat (cycles) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
      default: fail($sformatf("event resets unknown domain %0d", domain));
    endcase
  endtask

  // Operation 0x22 for ds_frames.hex line f. Each of fall and rise gives a block of the frame
  // in bits 15:0, counted as block_cycle does, and clk_core cycles after its crossing in 31:16.
  function automatic void set_up_stall(int f, logic [31:0] fall, logic [31:0] rise);
    longint start_end;
    longint fall_block;
    longint rise_block;
    if (stall_fall_block >= 0) begin
      fail($sformatf("event %0d: a stall is set up while the one before runs", event_next));
      return;
    end
    if (f >= ds_frame_count) begin
      fail($sformatf("event %0d: stall of frame %0d, which ds_frames.hex lacks", event_next, f));
      return;
    end
    start_end = start_block_end(f);
    fall_block = block_cycle(start_end, int'(fall[15:0]));
    rise_block = block_cycle(start_end, int'(rise[15:0]));
    if (fall_block < 0 || rise_block < fall_block) begin
      fail($sformatf("event %0d: frame %0d has no blocks %0d and %0d for a stall", event_next, f,
                     fall[15:0], rise[15:0]));
      return;
    end
    if (fall_block + RX_WRITE_CYCLES <= rx_cycle) begin
      fail($sformatf("event %0d: block %0d of frame %0d is in the receive crossing before its stall",
                     event_next, fall[15:0], f));
      return;
    end
    stall_fall_after = int'(fall[31:16]);
    stall_rise_after = int'(rise[31:16]);
    stall_fall_edge = -1;
    stall_rise_edge = -1;
    stall_rise_block = rise_block;
    stall_fall_block = fall_block;
  endfunction

  // A reset a number of clk_tx cycles after the next rise of sd_tx_burst_en
  task automatic burst_reset(int domain, int cycles, int after);
    int waited;
    waited = 0;
    while (sd_tx_burst_en === 1'b1 && waited < BURST_RESET_WAIT_EDGES) begin
      @(posedge clk_tx);
      waited++;
    end
    while (sd_tx_burst_en !== 1'b1 && waited < BURST_RESET_WAIT_EDGES) begin
      @(posedge clk_tx);
      waited++;
    end
    if (sd_tx_burst_en !== 1'b1) begin
      fail($sformatf("event %0d: no burst rose within %0d clk_tx cycles for its reset", event_next,
                     BURST_RESET_WAIT_EDGES));
      return;
    end
    repeat (after) @(posedge clk_tx);
    domain_reset(domain, cycles);
  endtask

  initial begin
    logic [119:0] item;
    logic [31:0] mask;
    logic [31:0] data;
    logic [15:0] address;
    logic [7:0] operation;
    logic [31:0] read_data;
    bit ok;
    int reads;

    wait (setup_done);
    wait (rst_reg_n === 1'b1);
    while (event_next < event_count) begin
      item = events[event_next];
      mask = item[31:0];
      data = item[63:32];
      address = item[79:64];
      operation = item[87:80];
      @(posedge clk_reg);
      while (rx_cycle < longint'(item[119:88])) begin
        @(posedge clk_reg);
      end
      case (operation)
        8'h01: begin
          register_access(1'b1, address[11:0], data, read_data, ok);
          if (ok && address == 16'h00C) begin
            sync_length = data[15:0];
          end
          if (ok && address == 16'h00B) begin
            time_offset = data[15:0];
          end
        end
        8'h02: begin
          register_access(1'b0, address[11:0], 32'd0, read_data, ok);
          if (ok && (read_data & mask) != (data & mask)) begin
            fail($sformatf("event %0d: read of %s gives %h, expected %h under mask %h",
                           event_next, register_label(address), read_data, data, mask));
          end
        end
        8'h03: begin
          register_access(1'b0, address[11:0], 32'd0, read_data, ok);
          if (ok && (read_data < data || read_data > mask)) begin
            fail($sformatf("event %0d: read of %s gives %0d, expected %0d to %0d",
                           event_next, register_label(address), read_data, data, mask));
          end
        end
        8'h04: begin
          reads = 0;
          do begin
            register_access(1'b0, address[11:0], 32'd0, read_data, ok);
            reads++;
          end while (ok && (read_data & mask) != (data & mask) && reads < 2000);
          if (ok && (read_data & mask) != (data & mask)) begin
            fail($sformatf("event %0d: 0x%03h never reads %h under mask %h (last %h)",
                           event_next, address, data, mask, read_data));
          end
        end
        8'h10: domain_reset(int'(address), int'(data));
        8'h11: burst_reset(int'(address), int'(data), int'(mask));
        8'h20: ds_ready_request = data[0];
        8'h21: begin
          if (reg_irq !== data[0]) begin
            fail($sformatf("event %0d: reg_irq is %b, expected %b", event_next, reg_irq, data[0]));
          end
        end
        8'h22: set_up_stall(int'(address), data, mask);
        default: fail($sformatf("event %0d has unknown operation %02h", event_next, operation));
      endcase
      event_next++;
    end
    events_done = 1'b1;
  end

  // ------------------------------------------------------------------------------------------
  // Upstream line: bursts against grants
  // ------------------------------------------------------------------------------------------

  olt_burst_receiver u_receiver (
    .clk_tx         (clk_tx),
    .sd_tx_data     (sd_tx_data),
    .sd_tx_burst_en (sd_tx_burst_en),
    .gigabit        (gigabit_upstream),
    .tx_period_fs   (tx_period_fs)
  );

  int bursts_checked;
  bit grant_served[0:GRANTS_MAX-1];
  int tx_reset_edges;
  longint tx_reset_acted_fs;
  longint core_reset_fall_tx;
  int us_frames_seen;
  int bursts_measured;
  longint reset_fall_fs;
  longint burst_rise_edge[0:GRANTS_MAX-1];
  int burst_grant[0:GRANTS_MAX-1];
  longint burst_load_cycle[0:GRANTS_MAX-1];
  longint burst_quanta[0:GRANTS_MAX-1];

  initial begin
    bursts_checked = 0;
    tx_reset_edges = 0;
    tx_reset_acted_fs = -1;
    core_reset_fall_tx = -1;
    us_frames_seen = 0;
    bursts_measured = 0;
    reset_fall_fs = -1;
    foreach (grant_served[i]) begin
      grant_served[i] = 1'b0;
    end
  end

  // Laser enable during and after resets
  always @(negedge rst_core_n) begin
    core_reset_fall_tx = tx_cycle;
    reset_fall_fs = $time;
  end

  always @(negedge rst_tx_n) begin
    reset_fall_fs = $time;
  end

  always @(posedge clk_tx) begin
    if (rst_tx_n === 1'b0) begin
      tx_reset_edges++;
    end else begin
      if (tx_reset_edges > 0 && tx_reset_acted_fs < 0) begin
        tx_reset_acted_fs = $time;
      end
      tx_reset_edges = 0;
    end
    if (tx_reset_edges >= RESET_OUTPUT_EDGES && sd_tx_burst_en !== 1'b0) begin
      fail("sd_tx_burst_en is not low while rst_tx_n is low");
    end
    if (rst_tx_n === 1'b1 && rx_cycle > RESET_RELEASE_CYCLE && $isunknown(sd_tx_burst_en)) begin
      fail("sd_tx_burst_en is unknown");
    end
    if (core_reset_fall_tx >= 0 && sd_tx_burst_en === 1'b1
        && tx_cycle - core_reset_fall_tx
           > CORE_RESET_TO_TX_EDGES + BURST_END_AFTER_RESET_EDGES) begin
      if (rst_core_n === 1'b0) begin
        fail($sformatf("sd_tx_burst_en is still high %0d clk_tx cycles into a core reset",
                       CORE_RESET_TO_TX_EDGES + BURST_END_AFTER_RESET_EDGES));
      end
    end
    if (rst_core_n === 1'b1) begin
      core_reset_fall_tx = -1;
    end
  end

  always @(negedge clk_tx) begin
    while (bursts_checked < u_receiver.bursts.size()) begin
      check_burst(u_receiver.bursts[bursts_checked]);
      bursts_checked++;
    end
  end

  function automatic int burst_frames(int g);
    return int'({grants[g][191:184], grants[g][87:80]});
  endfunction

  // Outcomes that promise a burst
  function automatic bit burst_due(int g);
    return grants[g][63:56] == 8'd0 || grants[g][63:56] == 8'd1 || grants[g][63:56] == 8'd5;
  endfunction

  function automatic bit grant_window_holds(int g, longint rise_rx_cycle);
    longint start;
    longint late;
    start = longint'(grants[g][119:88]);
    late = GRANT_LATE_CYCLES;
    if (grants[g][63:56] == 8'd1) begin
      late += longint'(grants[g][47:32]) * QUANTUM_PS * 1000 / RX_PERIOD_FS;
    end
    return rise_rx_cycle >= start - GRANT_EARLY_CYCLES && rise_rx_cycle <= start + late;
  endfunction

  // The grant a burst belongs to: the unserved grant around the rise whose start is nearest
  function automatic int grant_of_burst(longint rise_rx_cycle);
    int found;
    longint distance;
    longint best;
    found = -1;
    best = 0;
    for (int g = 0; g < grant_count; g++) begin
      if (!grant_served[g] && grants[g][63:56] != 8'd2 && grant_window_holds(g, rise_rx_cycle)) begin
        distance = rise_rx_cycle - longint'(grants[g][119:88]);
        if (distance < 0) begin
          distance = -distance;
        end
        if (found < 0 || distance < best) begin
          found = g;
          best = distance;
        end
      end
    end
    return found;
  endfunction

  // The frames of a burst by kind, for messages
  function automatic string burst_contents(line_burst burst);
    string text;
    string kind;
    longint opcode;
    text = "";
    foreach (burst.frames[i]) begin
      kind = "data frame";
      if (burst.frames[i].octets.size() >= 16
          && field(burst.frames[i].octets, 12, 2) == MPCP_ETHERTYPE) begin
        opcode = field(burst.frames[i].octets, 14, 2);
        kind = opcode == 3 ? "REPORT" : opcode == 4 ? "REGISTER_REQ" : opcode == 6 ? "REGISTER_ACK"
               : "MPCPDU";
      end else if (burst.frames[i].octets.size() >= 15
                   && field(burst.frames[i].octets, 12, 3) == 24'h8809_03) begin
        kind = "OAM frame";
      end
      text = {text, i == 0 ? "" : ", ", kind};
    end
    if (text == "") begin
      return "no frame";
    end
    return text;
  endfunction

  // A burst that no grant explains: inside a grant that must send none, or elsewhere
  function automatic void unexpected_burst(line_burst burst, longint rise_rx_cycle);
    for (int g = 0; g < grant_count; g++) begin
      if (grants[g][63:56] == 8'd2 && grant_window_holds(g, rise_rx_cycle)) begin
        fail($sformatf("burst %0d at rx cycle %0d (%s) comes in grant %0d (start %0d, %0d quanta, flags %02h), which must send no burst",
                       bursts_checked, rise_rx_cycle, burst_contents(burst), g, grants[g][31:0],
                       grants[g][47:32], grants[g][55:48]));
        return;
      end
    end
    fail($sformatf("burst %0d at rx cycle %0d (%s) belongs to no grant that allows a burst there",
                   bursts_checked, rise_rx_cycle, burst_contents(burst)));
  endfunction

  function automatic void check_burst(line_burst burst);
    int g;
    int outcome;
    int first;
    int count;
    longint rise_rx_cycle;

    rise_rx_cycle = (burst.rise_fs - RX_PHASE_FS) / RX_PERIOD_FS;

    // The laser enable means nothing before the first transmit reset is released.
    if (tx_reset_acted_fs < 0 || burst.rise_fs < tx_reset_acted_fs) begin
      return;
    end

    // A burst that a reset cuts short only has to belong to a grant that allows it
    if (reset_fall_fs >= burst.rise_fs - 4 * tx_period_fs && reset_fall_fs <= burst.fall_fs) begin
      g = grant_of_burst(rise_rx_cycle);
      if (g < 0 || grants[g][63:56] != 8'd4) begin
        fail($sformatf("burst %0d at rx cycle %0d is cut by a reset but belongs to no grant that allows it",
                       bursts_checked, rise_rx_cycle));
      end else begin
        grant_served[g] = 1'b1;
      end
      return;
    end

    foreach (burst.problems[i]) begin
      fail($sformatf("burst %0d: %s", bursts_checked, burst.problems[i]));
    end
    g = grant_of_burst(rise_rx_cycle);
    if (g < 0) begin
      unexpected_burst(burst, rise_rx_cycle);
      return;
    end

    // Grants passed over must allow no burst
    for (int earlier = 0; earlier < g; earlier++) begin
      if (!grant_served[earlier] && burst_due(earlier)) begin
        fail($sformatf("grant %0d (start %0d, %0d quanta) got no burst, expected one with %0d frames",
                       earlier, grants[earlier][31:0], grants[earlier][47:32],
                       burst_frames(earlier)));
        grant_served[earlier] = 1'b1;
      end
    end
    grant_served[g] = 1'b1;
    outcome = int'(grants[g][63:56]);
    first = int'(grants[g][79:64]);
    count = burst_frames(g);

    if (burst.sync_groups != int'(sync_length)) begin
      fail($sformatf("burst for grant %0d has %0d synchronization groups, SYNC_LENGTH is %0d", g,
                     burst.sync_groups, sync_length));
    end
    if (burst.frames.size() > 0 && burst.frames[0].position
                                     != (burst.gigabit ? 4 * burst.sync_groups
                                                       : burst.sync_groups + 1)) begin
      fail($sformatf("burst for grant %0d: the first frame starts at %s %0d, not right after the synchronization pattern",
                     g, choose(burst.gigabit, "code", "block"), burst.frames[0].position));
    end
    if (burst.frames.size() != count) begin
      fail($sformatf("burst for grant %0d holds %0d frames (%s), expected %0d", g,
                     burst.frames.size(), burst_contents(burst), count));
    end
    foreach (burst.frames[i]) begin
      if (i < count) begin
        check_us_frame(g, burst, burst.frames[i], first + i);
      end
    end
    if (grants[g][183:152] != 0 && burst.end_seen) begin
      check_burst_length(g, burst);
    end
    if (grants[g][151:120] != 32'hFFFF_FFFF && burst.problems.size() == 0) begin
      check_burst_image(g, burst);
    end

    // Grant start to the line, kept for the consistency check at the end
    if (outcome == 0 && bursts_measured < GRANTS_MAX && !core_reset_by_event) begin
      // The receiver samples sd_tx_burst_en one edge after the edge that raised it
      burst_rise_edge[bursts_measured] = (burst.rise_fs - TX_PHASE_FS) / tx_period_fs - 1;
      burst_grant[bursts_measured] = g;
      if (grant_load(g, burst_load_cycle[bursts_measured], burst_quanta[bursts_measured])) begin
        bursts_measured++;
      end
    end
  endfunction

  function automatic void check_burst_length(int g, line_burst burst);
    int bits;
    int expected;
    bits = burst.words * 32 - burst.offset - burst.trailing_bits;
    expected = int'(grants[g][183:152]);
    if (bits != expected) begin
      fail($sformatf("burst for grant %0d is %0d bits long, expected %0d", g, bits, expected));
    end
  endfunction

  function automatic void check_burst_image(int g, line_burst burst);
    int first_word;
    int bits;
    bit expected_bit;
    bit got_bit;
    first_word = int'(grants[g][151:120]);
    bits = int'(grants[g][183:152]);
    for (int i = 0; i < bits; i++) begin
      if (first_word + i / 32 >= us_burst_count) begin
        fail($sformatf("us_burst.hex ends inside the image of grant %0d", g));
        return;
      end
      expected_bit = us_burst[first_word + i / 32][i % 32];
      got_bit = burst.offset + i < burst.bits.size() ? burst.bits[burst.offset + i] : 1'b0;
      if (expected_bit != got_bit) begin
        fail($sformatf("burst for grant %0d differs from its image at bit %0d (word %0d)", g, i,
                       i / 32));
        return;
      end
    end
  endfunction

  // Upstream frame against us_frames.hex and the timestamp rule
  function automatic void check_us_frame(int g, line_burst burst, line_frame frame, int line);
    int words;
    int first_line;
    int kind;
    logic [39:0] expected;
    logic [15:0] got;
    int size;
    longint unsigned stamp;
    longint unsigned rule;
    longint unsigned start;
    int unit_ps;

    words = int'(us_frames[line][31:16]);
    first_line = int'(us_frames[line][63:32]);
    kind = int'(us_frames[line][103:96]);
    size = frame.octets.size();
    us_frames_seen++;
    if (frame.problem != "") begin
      fail($sformatf("grant %0d frame %0d, expected with %0d octets: %s", g, line,
                     2 * words - int'(us_expected[first_line + words - 1][18]), frame.problem));
      return;
    end
    if (!frame.preamble_ok) begin
      fail($sformatf("grant %0d frame %0d has a bad preamble or CRC-8", g, line));
    end
    if (!frame.fcs_ok) begin
      fail($sformatf("grant %0d frame %0d fails its CRC-32", g, line));
    end
    if (frame.llid != int'(us_frames[line][79:64])) begin
      fail($sformatf("grant %0d frame %0d has LLID %04h, expected %04h", g, line, frame.llid,
                     us_frames[line][79:64]));
    end
    if ((size + 1) / 2 != words) begin
      fail($sformatf("grant %0d frame %0d has %0d octets, expected %0d", g, line, size,
                     2 * words - int'(us_expected[first_line + words - 1][18])));
      return;
    end
    for (int i = 0; i < words; i++) begin
      expected = us_expected[first_line + i];
      got[15:8] = frame.octets[2 * i];
      got[7:0] = (2 * i + 1 < size) ? frame.octets[2 * i + 1] : 8'h00;
      if ((expected[18] != (2 * i + 1 == size)) || expected[16] != (i == 0)
          || expected[17] != (i == words - 1)) begin
        fail($sformatf("grant %0d frame %0d: word %0d has other flags than expected", g, line, i));
        return;
      end
      if (!expected[23] && (got[15:8] != expected[15:8]
                            || (!expected[18] && got[7:0] != expected[7:0]))) begin
        fail($sformatf("grant %0d frame %0d: word %0d is %h, expected %h", g, line, i, got,
                       expected[15:0]));
        return;
      end
    end

    // MPCPDU header, and the timestamp: the model's range and the line position rule
    if (kind >= 1 && kind <= 3) begin
      if (field(frame.octets, 0, 6) != MAC_CONTROL_ADDRESS
          || field(frame.octets, 12, 2) != MPCP_ETHERTYPE
          || field(frame.octets, 14, 2) != longint'(kind == 1 ? 3 : kind == 2 ? 4 : 6)) begin
        fail($sformatf("grant %0d frame %0d is not the MPCPDU of kind %0d", g, line, kind));
      end
      stamp = field(frame.octets, 16, 4);
      if (stamp < longint'(us_frames[line][135:104]) || stamp > longint'(us_frames[line][167:136])) begin
        fail($sformatf("grant %0d frame %0d timestamp %0d outside %0d to %0d", g, line, stamp,
                       us_frames[line][135:104], us_frames[line][167:136]));
      end
      if (grants[g][63:56] == 8'd0) begin
        start = longint'(grants[g][31:0]);
        unit_ps = burst.gigabit ? CODE_PS_1G : BLOCK_PS_10G;
        rule = (start + longint'(frame.position) * unit_ps / QUANTUM_PS) & 64'hFFFF_FFFF;
        if (stamp != rule) begin
          fail($sformatf("grant %0d frame %0d timestamp %0d, the line position gives %0d", g,
                         line, stamp, rule));
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------------------------------
  // Local time of the block, from the timestamps the OLT sent
  // ------------------------------------------------------------------------------------------

  // The latest MPCPDU whose load comes before the grant's start: its crossing cycle and the
  // quanta from the local time at that crossing to the start.
  function automatic bit grant_load(int g, output longint load_cycle, output longint quanta);
    longint stamp;
    longint start;
    longint distance;
    int first_line;
    bit found;
    found = 1'b0;
    load_cycle = 0;
    quanta = 0;
    start = longint'(grants[g][31:0]);
    for (int f = 0; f < ds_frame_count; f++) begin
      if (ds_frames[f][111:104] == 8'd4 && !ds_frames[f][100] && crossing_cycle[2 * f + 1] >= 0) begin
        first_line = int'(ds_frames[f][63:32]);
        stamp = longint'({ds_expected[first_line + 8][15:0], ds_expected[first_line + 9][15:0]});
        stamp = stamp + longint'($signed(time_offset)) + longint'(MPCP_CROSSING_QUANTA);
        distance = start - stamp;
        if (distance > 0) begin
          found = 1'b1;
          load_cycle = crossing_cycle[2 * f + 1];
          quanta = distance;
        end
      end
    end
    return found;
  endfunction

  // Core cycle of the grant match, with the quanta counted from the load
  function automatic longint match_cycle(int b);
    return burst_load_cycle[b] + 17 * burst_quanta[b];
  endfunction

  // The K that explain one burst's rise through the synchronizer copy: the first-of-burst
  // entry is written DA_ENTRY_AFTER_FIRST edges before the entry with the DA, the second
  // clk_tx edge after its write shows it, and sd_tx_burst_en rises TX_START_EDGES later.
  // The rise edge grows with K, so the K that fit form one range; it is empty when none fits.
  function automatic void grant_k_window(int b, output int low, output int high);
    longint first_write;
    longint rise;
    int da_gap;
    da_gap = gigabit_upstream ? DA_ENTRY_AFTER_FIRST_1G : DA_ENTRY_AFTER_FIRST_10G;
    low = GRANT_K_SEARCH;
    high = -GRANT_K_SEARCH;
    for (int k = -GRANT_K_SEARCH; k <= GRANT_K_SEARCH; k++) begin
      first_write = match_cycle(b) + longint'(k - da_gap);
      rise = tx_edge_after(core_edge_fs(first_write)) + (TX_SYNC_EDGES - 1) + TX_START_EDGES;
      if (rise == burst_rise_edge[b]) begin
        if (k < low) begin
          low = k;
        end
        high = k;
      end
    end
  endfunction

  // Grant match to the crossing write of the DA entry: one K for every burst, at most
  // GRANT_K_LIMIT. Each burst leaves a range of three or four K in 10G and about 27 in 1G,
  // and the run's bursts narrow it down because their matches fall at different phases of
  // clk_tx. A run fails when no K up to the limit explains every burst. Runs whose bursts
  // do not pin K print the range. The ports show only the first entry's write, so the
  // white-box latency test checks that the DA entry follows it as stated.
  function automatic void check_grant_delay();
    int low;
    int high;
    int burst_low;
    int burst_high;
    if (bursts_measured == 0) begin
      return;
    end
    low = -GRANT_K_SEARCH;
    high = GRANT_K_SEARCH;
    for (int b = 0; b < bursts_measured; b++) begin
      grant_k_window(b, burst_low, burst_high);
      if (burst_low > burst_high) begin
        fail($sformatf("grant %0d: sd_tx_burst_en rises at clk_tx edge %0d, which no K from %0d to %0d explains",
                       burst_grant[b], burst_rise_edge[b], -GRANT_K_SEARCH, GRANT_K_SEARCH));
      end
      low = burst_low > low ? burst_low : low;
      high = burst_high < high ? burst_high : high;
    end
    if (low > high) begin
      fail($sformatf("the delay from grant match to the transmit crossing differs between the %0d bursts",
                     bursts_measured));
      for (int b = 0; b < bursts_measured; b++) begin
        grant_k_window(b, burst_low, burst_high);
        note($sformatf("  grant %0d, first frame kind %0d: K from %0d to %0d", burst_grant[b],
                       us_frames[int'(grants[burst_grant[b]][79:64])][103:96], burst_low,
                       burst_high));
      end
      return;
    end
    if (low > GRANT_K_LIMIT) begin
      fail($sformatf("K is at least %0d core cycles from the grant match to the transmit crossing, limit %0d",
                     low, GRANT_K_LIMIT));
    end
    if (low == high) begin
      note($sformatf("FIGURE grant_k_cycles %0d", low));
    end else begin
      note($sformatf("Grant match to transmit crossing: the %0d bursts leave K from %0d to %0d core cycles",
                     bursts_measured, low, high));
    end
  endfunction

  // ------------------------------------------------------------------------------------------
  // End of the run
  // ------------------------------------------------------------------------------------------

  initial begin
    longint limit_fs;
    wait (setup_done);
    limit_fs = RX_PHASE_FS + longint'(run_end_cycle + 4000) * RX_PERIOD_FS;
    fork
      begin
        wait (rx_cycle >= run_end_cycle);
        wait (events_done);
      end
      begin
        #(limit_fs - $time);
        fail($sformatf("watchdog: the run did not finish by rx cycle %0d", run_end_cycle + 4000));
      end
    join_any
    finish_run();
  end

  task automatic finish_run();
    real rate;

    if (!events_done) begin
      fail($sformatf("event %0d of %0d did not finish", event_next, event_count));
    end
    if (ds_in_frame) begin
      fail("a downstream UNI frame is still open at the end");
    end
    if (stall_fall_block >= 0) begin
      fail("a stall of uni_ds_ready has not ended by the end of the run");
    end
    for (int f = ds_next_frame; f < ds_frame_count; f++) begin
      if (!ds_frames[f][96]) begin
        fail($sformatf("downstream frame %0d never appeared", f));
        break;
      end
    end
    if (us_next < us_word_count) begin
      fail($sformatf("only %0d of %0d upstream words were accepted", us_next, us_word_count));
    end
    for (int g = 0; g < grant_count; g++) begin
      if (!grant_served[g] && burst_due(g)) begin
        fail($sformatf("grant %0d (start %0d, %0d quanta) got no burst, expected one with %0d frames",
                       g, grants[g][31:0], grants[g][47:32], burst_frames(g)));
      end
    end
    if (sd_tx_burst_en !== 1'b0) begin
      fail("sd_tx_burst_en is high at the end of the run");
    end
    check_grant_delay();
    check_queue_takes();

    note($sformatf("Downstream: %0d frames checked, %0d latencies with FEC, %0d in bypass",
                   ds_frames_seen, ds_latency_fec_count, ds_latency_bypass_count));
    note($sformatf("Upstream: %0d words accepted, %0d bursts, %0d frames checked", us_accepted,
             bursts_checked, us_frames_seen));
    note($sformatf("Upstream ready: %0d returns timed awake, %0d asleep, %0d either", us_returns_timed[READY_AWAKE],
                   us_returns_timed[READY_ASLEEP], us_returns_timed[READY_WITHIN]));
    if (take_checker_bound) begin
      note($sformatf("Queue manager: %0d cycles of rd_start checked, %0d of them on a queue's last frame",
                     queue_take_cycles, last_frame_takes));
    end
    if (ds_latency_fec_count > 0) begin
      note($sformatf("FIGURE ds_latency_fec_cycles %0d", ds_latency_fec));
    end
    if (ds_latency_bypass_count > 0) begin
      note($sformatf("FIGURE ds_latency_bypass_cycles %0d", ds_latency_bypass));
    end
    if (measure_throughput) begin
      if (us_block_accepted != throughput_last - throughput_first + 1) begin
        fail($sformatf("%0d of the %0d words of the throughput block were accepted",
                       us_block_accepted, throughput_last - throughput_first + 1));
      end else begin
        rate = real'(us_block_accepted) / real'(us_block_last_cycle - us_block_first_cycle + 1);
        note($sformatf("FIGURE us_words_per_cycle %0.4f", rate));
      end
      if (us_accepted > 0) begin
        rate = real'(us_accepted) / real'(us_last_accept_cycle - us_first_accept_cycle + 1);
        note($sformatf("FIGURE us_sustained_words_per_cycle %0.4f", rate));
      end
    end
    note($sformatf("FIGURE cycles %0d", core_cycle));

    if (error_count != 0) begin
      note($sformatf("%0d errors", error_count));
    end
    stop_run(error_count == 0);
  endtask

endmodule
