Run r39: early register trees delayed in the ECO
================================================

Run r39 is ``make signoff NUM_CORES=8 RUN=r39`` at commit 6d578f1, in a
build that held r38's stages. Commit 6d578f1 changes only flow/eco.tcl
against the inputs of r38's stages, so the stage stamps kept synthesis to
extraction (1_synth to 9_extract) as r38 left them, and the run redid the
ECO stage, its routes, the hold round, the final stage, the GDS, the whole
sign-off run, the project's own checks and the views. **SIGNOFF PASS**: 28
checks pass; frozen, antenna, rebuilt, levels, faults and record do not
apply.

What changed against r38
------------------------

The ECO stage has a step for early register trees (flow/eco.tcl, and
doc/clock_trunk.rst under Choices). On the routed parasitics it measures
every tap of clk_core. A tap whose earliest flop stands more than 60 ps
under the latest clock pin takes BUFx4 delay cells, one at a time and timed
again after each, in front of the loads of its fan-out net that reach flops
and no macro clock pin.

ECO
---

The ECO read the latest clock pin at 339.1 ps at SS and set the goal at
279.1 ps. Only bqm_7_tap0 was early: its 89 flops read 232.6 to 277.6 ps, all
of them behind the one load of its tap net without macro pins (the register
tree's root). The first cell gave 22.9 ps and the second 21.6 ps, to 277.0 to
322.1 ps; a third would have taken the tap's latest flop past 334.1 ps, so
the chain stopped at two. The tap's twelve bank clock pins stayed on the
other load (runs/r39/eco.txt). The repair then added 382 hold buffers (r38:
375), the first held route left 24 markers and the second 0, and the hold
round repaired 16 endpoints and routed with 0 markers (runs/r39/eco_route.txt,
runs/r39/hold.txt).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
   * - final (flow extraction, after the hold round)
     - +5.1
     - +10.0
     -
     -
   * - sign-off
     - +5.11 (func); shift +5,089
     - +5.67 at FF (both modes)
     - 135,809 placed
     - 55.99%

Sign-off
--------

Setup +5.11 ps at SS and hold +5.67 ps at FF in mode func (shift: +5,089 ps
and +5.67 ps); IR drop 1.25% (8.75 mV); power 162.8 mW at TT on the workload,
110.7 mW of it in the macros; 28 checks pass (runs/r39/signoff.txt,
runs/signoff_r39.csv). The figures other than the clock tree's are within
0.8 ps and 0.01 mW of r38's.

Clock report
------------

On sign-off's parasitics (runs/r39/clocks_*.txt), flop and macro clock pins
together, against r38:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core insertion (ps)
     - earliest (ps)
     - skew (ps)
     - r38 skew (ps)
     - latest macro pin (ps)
   * - SS
     - 339.3
     - 269.1
     - 70.2
     - 106.6
     - 298.4
   * - TT
     - 269.6
     - 209.3
     - 60.3
     - 88.9
     - 234.5
   * - FF
     - 240.5
     - 178.0
     - 62.5
     - 86.9
     - 200.2

The report passes at every corner; on r38 it failed on skew at every corner.
The flops of bqm_7_tap0 read 279.5 to 324.6 ps at SS (mean 293.6 ps, r38:
246.5 ps). The earliest sink of clk_core is now the clock pin of bank 1
under bqm_2_tap0, at 269.1 ps as on r38. Insertion is unchanged (339.3 ps at
SS, an ungated flop), the gate arrivals lie within 0.6 ps, the gated share is
88.8%, and the clock pin slews at TT are at most 20.7 ps at flops and
43.1 ps at macros.

The ECO's own parasitics read the earliest flop of bqm_7_tap0 at 277.0 ps and
sign-off's at 279.5 ps; the goal of 60 ps left 9.8 ps of the 80 ps target at
SS.

Run time and memory
-------------------

runs/r39/stage_times.txt lists every stage; 1_synth to 9_extract are r38's
times, read from the logs that the build kept. Summed that way, the run
takes 229.9 minutes with sign-off, of which the stages that r39 ran took
115.0. The peak of 50.1 GB is r38's detailed router, past the 40 GB limit and
the machine's 48 GB; it finished only with a 24 GB swap file outside the
repository, so scripts/stage_times.py fails and make signoff exits 1 on it.
The first held ECO route peaked at 37.8 GB.

Own checks in the same make run
-------------------------------

The floorplan check (26 of 26, 53.94%), the SLVT share (2.21% of 135,809
logic cells), the clock report at SS, TT and FF, the scan shift (16 chains,
19,706 flops, 1,493 shift cycles), the four-state reset check (2,821 core
cycles), the white-box latency check (bypass 8 cycles, FEC 280 cycles, grant
K 6 cycles; 4 frames after a crossing flush left out) and the views (LEF,
netlist against LVS, Liberty
runs/r39/views_comparison.txt, within 34.9 ps of flat port slack against a 45 ps margin) passed. scripts/stage_times.py failed on the
router's memory, as above.
