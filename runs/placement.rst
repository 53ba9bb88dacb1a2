r04, r08, r09 and r13: first placements at SS
=============================================

Placement runs in two stages: timing-driven global placement with scan
stitching (``make global``, the end of CI's flow), then electrical repair, setup
repair on placement parasitics and detailed placement (``make place``). Slack is
at SS 0.63 V 100 C with the locked uncertainty and the 5% and 10% derates, on
ideal clocks, so hold figures only show that no path is short by itself.

The first placement (r04) ran on the RTL of the time and missed clk_core by
426 ps, with 5,288 endpoints left after repair::

   unit             misses      worst  endpoint
   u_us_framer        3473     -426.4  u_us_framer.fetch_left_q[7]_reg/D
   u_us_bqm           1476     -402.4  u_us_bqm.u_report.sum_q[0][47]_reg/D
   u_mpcp              210     -152.1  u_mpcp.u_grants.entries[189]_reg/D
   u_clk_rst             2     -109.1  u_clk_rst.region_clock_on[1]_reg/D
   u_ds_mac             65      -45.9  u_ds_mac.ds_count[1][98]_reg/D
   u_reg_bridge          3      -12.6  u_reg_bridge.u_file.read_oam[31]_reg/D

These went to the units' owners as the misses by unit in the stage report. The
key-equation solver met with 39 ps at that point. With the reworked units, r08
missed by 30.8 ps on 138 endpoints (bqm report sums, framer fit, the bqm gate's
status flop) and r09 met every clock. r13 is the same flow on later RTL, with
the tie split moved ahead of the repair, port buffers and a buffer tree on
scan_en and test_mode, and it misses by 23.7 ps::

   unit             misses      worst  endpoint
   u_ds_mac             12      -23.7  u_ds_mac.ds_count[0][223]_reg/D
   u_us_framer         114      -18.2  u_us_framer.u_gen.field_fixed_q[5]_reg/D
   u_reg_bridge          1       -7.6  u_reg_bridge.u_file.read_table[6]_reg/D
   u_us_bqm              1       -1.3  u_us_bqm.u_ingress.stage_count_q[3]_reg/D

The first r13 attempt stopped on its own check: after the repair, 73 endpoints
behind tie cells (the codeword RAM's write mask, the reset synchronizers' D
inputs) were reported unconstrained. Splitting the ties before
``repair_design`` cleared them.

.. list-table:: r09, FEC_SYMBOLS = 2
   :header-rows: 1

   * - Clock
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - clk_core
     - +0.3
     - 0
     - +35.1
   * - clk_rx
     - +662.2
     - 0
     - +40.3
   * - clk_tx
     - +448.3
     - 0
     - +39.0
   * - clk_reg
     - +813.3
     - 0
     - +40.1

.. list-table:: r09 figures
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells, area
     - 128,930 cells, 16,369 um2 of standard cells (28,588 um2 with macros)
   * - Flops
     - 19,061 scan flops and 16 reset synchronizer flops
   * - Die, core
     - 302.832 x 189.270 um, core 299.376 x 187.110 um (56,016 um2)
   * - Utilization
     - 53.96% at the floorplan, 53.45% placed (123,326 cells)
   * - Bands
     - north 47.91 um, south 52.92 um, bank array 190.61 x 84.12 um
   * - North band density
     - 40.5%, densest 10 um column 46.4% (south band 40.2%)
   * - Solver (u_fec_dec.u_solver)
     - worst path into it +122.8 ps
   * - Chains
     - 13 of 1,379 or 1,380 flops on clk_core, 741 on clk_rx, 301 on clk_tx, 91 on clk_reg
   * - Run time, peak memory (4 threads)
     - synthesis 146 s, 0.76 GB; floorplan 76 s, 0.98 GB; grid 142 s, 2.25 GB; global placement 433 s, 1.88 GB; placement 178 s, 1.40 GB

.. list-table:: r13 figures
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells, area
     - 125,879 cells, 15,906 um2 of standard cells (28,125 um2 with macros)
   * - Die, core
     - 300.240 x 187.650 um, core 296.784 x 185.490 um (55,051 um2)
   * - Utilization
     - 53.94% at the floorplan, 53.68% placed (120,516 cells)
   * - Setup WNS and TNS, clk_core
     - -23.7 ps, -896.4 ps on 128 endpoints; clk_rx +768.0, clk_tx +625.7, clk_reg +798.5 ps
   * - Hold WNS (ideal clocks)
     - +31.9 ps
   * - North band density
     - 40.7%, densest 10 um column 48.7% (south band 40.3%)
   * - Solver
     - worst path into it +130.7 ps
   * - Run time, peak memory
     - global placement 479 s, 1.92 GB; placement 1,013 s, 1.70 GB, most of it in setup repair of 8,794 endpoints

Synthesis gives about 2.6 times the standard-cell area and cell count that the
plan estimated (6,000 um2, 50,000 cells), so the die grew to 302.8 x 189.3 um.
Of the 128,930 cells, 14,055 are buffers and 14,868 inverters that the mapper
adds, and the flow removes the buffers before placement. The unit areas split
the free height almost evenly (8,832 um2 north, 9,146 um2 south), so the plan's
37 and 20 um bands became 47.9 and 52.9 um.

Global routing of r13 (``make congestion``, five congestion rounds, before the
clock tree) took 71 s and left 12 global cells over capacity by one track each::

   violation type: Horizontal congestion
        srcs: net:u_us_bqm.bank_rdata\[809\] net:u_us_bqm.bank_rdata\[812\] ...
        comment: capacity:6 usage:7 overflow:1
        bbox = (160.7400, 107.7300) - (161.3100, 108.3000) on Layer -

All 12 lie over the bank array, where the banks block M1 to M4 and only M6 runs
east-west, and carry bank read data on its way to the select. The north band
has none. The first attempt, before scan_en had a buffer tree, ran 40 minutes
on its 19,066-pin net and was stopped. Not run yet: clock tree, the fast corner
and the shift mode in the flow's own timing.
