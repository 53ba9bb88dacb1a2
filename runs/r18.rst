r18: the first make signoff with SLVT clock cells
=================================================

Run r18 is ``make signoff RUN=r18`` from a clean build folder, with the flow
of branch r18 (commit e3bf507): everything of r17 plus the SLVT clock cells
(runs/clock_slvt.rst), the repair beside the scan-enable and test-mode trees,
the ECO route's second round (runs/eco_route.rst) and fill with SLVT fillers.
The synthesis is still the one before the register-name fix of
runs/synth_names.rst, which landed on main after r18's synthesis had run.

The run stopped three times on its way, each time on a cause that only a whole
run could show, and went on from the stage that had changed. The stamps of
the Makefile compare the content of each stage's inputs, so every stage kept
from before a stop had exactly the inputs it would have had in one piece.

.. list-table::
   :header-rows: 1

   * - Stop
     - Cause
     - Fix
   * - after global placement
     - make signoff did not pass ``--record`` to the sign-off run
     - the target records the figures and gives the run 12 cores (ef53066)
   * - clock stage, repair_timing
     - ``ODB-0373 Attempt to connect iterm to dont_touch net test_mode_leaf100_net``:
       the repair cloned a gate whose input hangs on a leaf of the test_mode
       tree, whose nets are dont_touch
     - flow/repair.tcl opens the tree nets for repair_timing and holds them
       again after; both ports are held by case analysis in the flow's
       constraints, so no path on the trees is timed (85720e7)
   * - route, fill after 1 h 32 min of clean routing
     - ``DPL-0050 No fillers found for SLVTN``: the clock cells are SLVT and
       fill offered only LVT and RVT fillers, and the routed block was not
       saved before fill, so the route was lost
     - fill takes SLVT fillers in route and ECO route, and the routed block
       is written to 5_droute.odb before fill (e3bf507)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall (min)
     - Peak (GB)
     - Result
   * - synth
     - 2.8
     - 0.7
     -
   * - floorplan
     - 1.0
     - 1.1
     -
   * - pdn
     - 2.3
     - 2.4
     -
   * - global
     - 7.1
     - 2.0
     - 16 chains stitched
   * - place
     - 5.5
     - 1.9
     - clk_core -3.3 ps setup (17 endpoints), +31.3 ps hold, 121,096 cells, 53.67%
   * - cts
     - 15.0
     - 4.1
     - setup repaired from -126.4 ps (3,470 endpoints) to +0.6 ps, hold to +7.7 ps
       with 4,335 buffers (no early stop), 128,202 cells, 55.22%
   * - grt
     - 11.3
     - 4.2
     - no overflow; clk_core -6.4 ps (TNS -92.8 ps, 36 endpoints), hold -2.2 ps (1);
       clk_reg +797.8, clk_rx +659.2, clk_tx +692.0 ps; 128,556 cells, 55.27%
   * - route
     - 93.0
     - 46.1
     - 0 markers after 7 iterations (28,448, 3,012, 1,693, 17, 1, 1, 0); 11 h 33 min CPU
       in the router; the same counts as the lost first route
   * - extract, clock slew
     - 2.7
     - 2.0
     - own OpenRCX parasitics: clk_core +5.1 ps setup, -7.3 ps hold (10 endpoints)
   * - eco
     - 5.5
     - 6.0
     - 13 slew buffers, 3 resized, no setup miss, 63 hold buffers
   * - eco route
     - 11.1
     - 16.6
     - 0 markers after the held round (6 iterations), no second round
   * - final
     - 9.1
     - 5.2
     - own OpenRCX parasitics: clk_core +7.5 ps setup, +5.0 ps hold; clk_reg +804.3,
       clk_rx +671.5, clk_tx +703.2 ps; antenna check 0 violations
   * - gds
     - 0.4
     - 1.1
     -

The stages to GDS add up to 166.9 minutes (scripts/stage_times.py). The peak
column is /usr/bin/time's maximum resident size in millions of its kB, as in
the earlier records; scripts/stage_times.py gives the router 43.9 GiB. Only
the router goes over 40 GB. At eight threads its resident memory climbs through the first
iteration and peaks in the second, as in r15 to r17.


Sign-off checks on the final views
----------------------------------

The whole sign-off run would have taken longer than the time left, so the make
was stopped when it started and a subset of the checks ran on the same final
database, GDS and netlist (``signoff run signoff/fossano_onu.toml --only
parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,ir,lvs,placement,grid,size,structure,equiv
-j 11``, 21 minutes, runs/r18/signoff_partial.txt). Every check that ran met
its limits. slack, clocks, electrical and ir are marked FAIL only because
signoff/pending of that commit still held a row for each, which the command
rejects once nothing fails under it. The rows are gone since.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - func setup +7.5 ps at SS, +191.1 ps at TT, +269.3 ps at FF; hold +18.7, +9.5
       and +5.0 ps; shift setup +5.12 ns, hold as func
   * - clocks, electrical
     - every item passed (flop clock pin slew at TT, slew and capacitance at SS and FF)
   * - ir
     - 0.94% (6.56 mV) on the worse rail, static, over the 27 and 28 M9 pin shapes
   * - lvs, grid, placement, equiv, structure, size
     - pass; utilization 55.7%, 128,632 placed cells
   * - parasitics, corners, sdc, constrained, exceptions
     - pass

Not run on r18: lock, design, bench, coverage and mutants (CI runs them on every
landing, on the same RTL and bench), gatesim, rtl, crossings, macros, routing,
antenna, power, drc and goals. The rtl check would still fail on r18, whose
synthesis predates the register-name fix.

Clocks on sign-off's parasitics
-------------------------------

scripts/report_clocks.py on the final database with the SPEF that sign-off
extracted for each corner (runs/r18/clocks_route_SS.txt, TT and FF) passes at
every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core insertion by region (ps)
     - clk_core skew (ps)
     - clk_rx, clk_tx, clk_reg insertion (ps)
     - Worst enable setup slack (ps)
   * - SS
     - 318.5 (fec) to 339.5 (bqm)
     - 56.2
     - 107.0, 133.5, 83.1
     - 368.8 (usfr)
   * - TT
     - 254.7 to 267.8
     - 40.6
     - 81.4, 103.6, 63.3
     - 517.0
   * - FF
     - 221.8 to 239.6
     - 47.5
     - 68.5, 89.1, 53.1
     - 597.7

The four gates' clock pins arrive within 1.9 ps at SS (2.0 at TT, 2.1 at FF), and 88.1% of the clk_core flops
are gated. Against r17 (LVT clock cells, own extraction) the SLVT cells took
clk_core's SS insertion from 393 to 405 ps down to 319 to 340 ps. The balance
set its target at 334.9 ps on global-route parasitics (r17: 395.4 ps).

The lower insertion also took setup at global route from r17's -32.6 ps
(167 endpoints) to -6.4 ps (36), since 5% OCV now acts on a shorter tree.

doc/timing_summary.rst is generated from this subset (scripts/timing_summary.py
with RUN=r18 and COMMIT=e3bf507). Its verdict line repeats the subset's FAIL,
which comes only from the stale pending rows above. doc/latency.rst still
comes from r15, because the subset ran no bench or gate-level runs.

Clock pin slew at TT
--------------------

flow/clock_slew.tcl's measure, run on the final database with sign-off's TT
parasitics in place of the router's, reads at most 56.1 ps on flop clock pins
and up to 106.8 ps on macro clock pins. The flops meet the 60 ps target. The
macro pins do not, and stay listed (macro_clock_slew in signoff/pending).

scripts/check_scan.py on the final database passes: 16 chains, 18,388 flops,
1,392 shift cycles (169 s). scripts/report_vt.py passes at 2.16% SLVT.
