// White-box latency test: the port-level bench, with the crossing strobes read inside it
module whitebox_tb;

  timeunit 1fs;
  timeprecision 1fs;

  // Entry bit of the transmit crossing that marks the first entry of a burst
  localparam int TX_ENTRY_FIRST = 67;

  fossano_onu_tb u_bench ();

  // Receive crossing. Entries are written and read in order, so the n-th write pairs with
  // the n-th read as long as neither side flushes.
  int rx_writes;
  int rx_reads;
  int write_sequence[longint];
  longint read_cycle[int];
  bit read_check;
  logic [3:0] read_pointer_before;
  longint uni_first_edges[$];
  bit rx_flushed;
  longint flush_rx_cycle;
  longint flush_core_cycle;
  int strobe_faults;

  initial begin
    rx_writes = 0;
    rx_reads = 0;
    read_check = 1'b0;
    read_pointer_before = '0;
    rx_flushed = 1'b0;
    flush_rx_cycle = -1;
    flush_core_cycle = -1;
    strobe_faults = 0;
  end

  // Every strobe is sampled at a falling edge, when the cycle that the last rising edge
  // started has settled; a write strobe takes effect at the next rising edge.
  always @(negedge u_bench.clk_rx) begin
    if (u_bench.dut.u_rx_pcs.write_entry === 1'b1) begin
      write_sequence[u_bench.rx_cycle + 1] = rx_writes;
      rx_writes++;
    end
    if ((u_bench.dut.u_rx_pcs.rst === 1'b1 || u_bench.dut.u_rx_pcs.flush === 1'b1) && rx_writes > 0) begin
      rx_flushed = 1'b1;
      if (flush_rx_cycle < 0)
        flush_rx_cycle = u_bench.rx_cycle;
    end
  end

  always @(negedge u_bench.clk_core) begin
    if (read_check && u_bench.dut.u_ds_mac.read_pointer === read_pointer_before) begin
      $display("WHITEBOX fault read strobe at cycle %0d moved no read pointer", u_bench.core_cycle - 1);
      strobe_faults++;
    end
    read_check = 1'b0;
    if (u_bench.dut.u_ds_mac.read_entry === 1'b1) begin
      read_cycle[rx_reads] = u_bench.core_cycle;
      rx_reads++;
      read_check = 1'b1;
      read_pointer_before = u_bench.dut.u_ds_mac.read_pointer;
    end
    if ((u_bench.dut.u_ds_mac.rst === 1'b1 || u_bench.dut.u_ds_mac.flush === 1'b1) && rx_reads > 0) begin
      rx_flushed = 1'b1;
      if (flush_core_cycle < 0)
        flush_core_cycle = u_bench.core_cycle;
    end
    if (u_bench.uni_ds_valid === 1'b1 && u_bench.uni_ds_ready === 1'b1
        && u_bench.uni_ds_first === 1'b1) begin
      uni_first_edges.push_back(u_bench.core_cycle + 1);
    end
  end

  // Transmit crossing: grant_start, then the burst's writes counted from its first entry
  longint grant_cycle;
  bit grant_discovery;
  int burst_entries;
  bit write_check;
  logic [4:0] write_pointer_before;
  longint burst_match[$];
  bit burst_discovery[$];
  longint burst_first_write[$];
  longint burst_first_write_fs[$];
  longint burst_da_write[$];
  longint burst_sync_fs[$];
  longint burst_rise_fs[$];
  logic [4:0] tx_sync_before;
  bit burst_enable_before;

  initial begin
    grant_cycle = -1;
    grant_discovery = 1'b0;
    burst_entries = 0;
    write_check = 1'b0;
    write_pointer_before = '0;
    tx_sync_before = '0;
    burst_enable_before = 1'b0;
  end

  always @(negedge u_bench.clk_core) begin
    if (write_check && u_bench.dut.u_us_framer.u_fifo.wptr_q === write_pointer_before) begin
      $display("WHITEBOX fault write strobe at cycle %0d moved no write pointer", u_bench.core_cycle - 1);
      strobe_faults++;
    end
    write_check = 1'b0;
    if (u_bench.dut.u_mpcp.grant_start === 1'b1) begin
      grant_cycle = u_bench.core_cycle;
      grant_discovery = u_bench.dut.u_mpcp.grant_discovery === 1'b1;
    end
    if (u_bench.dut.u_us_framer.u_fifo.write === 1'b1) begin
      if (u_bench.dut.u_us_framer.u_fifo.write_data[TX_ENTRY_FIRST] === 1'b1) begin
        burst_match.push_back(grant_cycle);
        burst_discovery.push_back(grant_discovery);
        burst_first_write.push_back(u_bench.core_cycle + 1);
        burst_first_write_fs.push_back($time + u_bench.core_period_fs / 2);
        burst_sync_fs.push_back(-1);
        burst_rise_fs.push_back(-1);
        burst_entries = 0;
      end
      if (burst_entries == (u_bench.gigabit_upstream ? 2 : 1)) begin
        burst_da_write.push_back(u_bench.core_cycle + 1);
      end
      burst_entries++;
      write_check = 1'b1;
      write_pointer_before = u_bench.dut.u_us_framer.u_fifo.wptr_q;
    end
  end

  // Transmit side: the edge at which the synchronized write pointer first moves after the
  // first entry's write, and the edge that raises sd_tx_burst_en
  always @(negedge u_bench.clk_tx) begin
    int last;
    last = burst_first_write.size() - 1;
    if (last >= 0 && burst_sync_fs[last] < 0
        && u_bench.dut.u_tx_pcs.wptr_gray_sync !== tx_sync_before) begin
      burst_sync_fs[last] = $time - u_bench.tx_period_fs / 2;
    end
    if (last >= 0 && burst_rise_fs[last] < 0 && u_bench.sd_tx_burst_en === 1'b1
        && !burst_enable_before) begin
      burst_rise_fs[last] = $time - u_bench.tx_period_fs / 2;
    end
    tx_sync_before = u_bench.dut.u_tx_pcs.wptr_gray_sync;
    burst_enable_before = u_bench.sd_tx_burst_en === 1'b1;
  end

  // Results, printed after the bench's verdict
  final begin
    longint write_edge;
    longint read_at;
    longint uni_at;
    int entry_number;
    int measured;

    for (int f = 0; f < u_bench.ds_frame_count; f++) begin
      if (u_bench.ds_frame_latency[f] < 0) begin
        continue;
      end
      write_edge = -1;
      for (int i = 0; i < u_bench.tracked_count; i++) begin
        if (u_bench.tracked_id[i] == 2 * f) begin
          write_edge = u_bench.tracked_cycle[i] + u_bench.RX_WRITE_CYCLES;
        end
      end
      // A flush drops the entries in flight, so later writes no longer pair with reads by count
      if ((flush_rx_cycle >= 0 && write_edge >= flush_rx_cycle)
          || (flush_core_cycle >= 0 && u_bench.crossing_cycle[2 * f] >= flush_core_cycle)) begin
        $display("WHITEBOX frame %0d fec %0d after_flush", f, u_bench.ds_frames[f][99]);
        continue;
      end
      if (!write_sequence.exists(write_edge)) begin
        $display("WHITEBOX frame %0d fec %0d no_write rx_edge %0d", f, u_bench.ds_frames[f][99],
                 write_edge);
        continue;
      end
      entry_number = write_sequence[write_edge];
      if (!read_cycle.exists(entry_number)) begin
        $display("WHITEBOX frame %0d fec %0d no_read rx_edge %0d", f, u_bench.ds_frames[f][99],
                 write_edge);
        continue;
      end
      read_at = read_cycle[entry_number];
      // The bench names the frame; its first word must be one that we saw
      uni_at = -1;
      foreach (uni_first_edges[i]) begin
        if (uni_first_edges[i] == u_bench.crossing_cycle[2 * f] + u_bench.ds_frame_latency[f]) begin
          uni_at = uni_first_edges[i];
        end
      end
      $display("WHITEBOX frame %0d fec %0d read %0d crossing %0d uni %0d latency %0d bench %0d", f,
               u_bench.ds_frames[f][99], read_at, u_bench.crossing_cycle[2 * f], uni_at,
               uni_at - read_at, u_bench.ds_frame_latency[f]);
    end

    foreach (burst_first_write[b]) begin
      $display("WHITEBOX burst %0d grant_start %0d discovery %0d first_write %0d da_write %0d k %0d write_fs %0d sync_fs %0d rise_fs %0d tx_period_fs %0d",
               b, burst_match[b], burst_discovery[b], burst_first_write[b],
               b < burst_da_write.size() ? burst_da_write[b] : -1,
               b < burst_da_write.size() ? burst_da_write[b] - burst_match[b] : -1,
               burst_first_write_fs[b], burst_sync_fs[b], burst_rise_fs[b], u_bench.tx_period_fs);
    end

    measured = u_bench.bursts_measured;
    for (int b = 0; b < measured; b++) begin
      $display("WHITEBOX bench_burst grant %0d match %0d", u_bench.burst_grant[b],
               u_bench.burst_load_cycle[b] + 17 * u_bench.burst_quanta[b]);
    end
    $display("WHITEBOX END frames %0d bursts %0d flushed %0d strobe_faults %0d", u_bench.ds_frame_count,
             burst_first_write.size(), rx_flushed, strobe_faults);
  end

endmodule
