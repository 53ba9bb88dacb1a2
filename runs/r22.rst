r22: route on 14 threads and the first whole sign-off run since r15
===================================================================

Run r22 is ``make signoff RUN=r22 ROUTE_CORES=14`` on the machine of
runs/r21.rst. Its build folder began as a copy of r21's, which had stopped in
detailed routing: the stamps of synthesis through global route matched the
checkout's inputs, so make kept those databases and began at the router. The
make started in a checkout of commit 7c3b80d, the flow of r21 (110b444) plus
records and the router probe; during routing the checkout moved to 855e332,
which changes no stage's script and differs only in the default of
ROUTE_CORES (now 14, as the command line already gave), the synthesis stamp's
inputs and the pending rows of drc, rtl and goals, which sign-off would have
rejected had those checks passed. The stages that this run made are route,
extraction, clock slew, ECO, ECO route, final and GDS, then the whole
sign-off run.

Stages
------

Synthesis to global route are r21's (runs/r21.rst; the first five ran beside
CI's rehearsal). /usr/bin/time's figures, in minutes and GiB as
scripts/stage_times.py gives them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall (min)
     - Peak (GiB)
     - Result
   * - synth, floorplan, pdn, global, place, cts, grt (r21)
     - 65.8
     - 4.0
     - global route: no overflow; clk_core -14.5 ps (58 endpoints), hold +4.4 ps
   * - route, 14 threads
     - 144.4
     - 46.4
     - 0 markers after 7 iterations (28,816, 3,277, 1,805, 28, 15, 15, 0);
       29 h 5 min of CPU in 2 h 20 min of routing
   * - extract, clock slew
     - 3.4
     - 1.9
     -
   * - eco
     - 7.6
     - 5.7
     - 11 macro clock pins on buffers of their own; 23 slew buffers;
       hold from -6.7 ps (14 endpoints) with 49 hold buffers
   * - eco route
     - 17.7
     - 19.2
     - 0 markers after the held round (224, 26, 18, 18, 0), one try
   * - final
     - 14.6
     - 5.0
     - own parasitics: clk_core setup -0.0 ps (1 endpoint,
       u_us_framer.scrambler_q[38]_reg/D), hold +4.1 ps; clk_reg +860.3,
       clk_rx +664.8, clk_tx +636.0 ps; antenna check 0 violations
   * - gds
     - 0.6
     - 1.1
     -

The stages to GDS add up to 254.0 minutes (4 h 14 min) and the router's
peak of 46.4 GiB is the run's peak (runs/r22/stage_times.txt).

The router on 14 threads
------------------------

The same global-routed database and the same router settings as r21, with
14 threads in place of 8 (runs/r22/route_progress.txt):

.. list-table::
   :header-rows: 1

   * - Iteration
     - r21, 8 threads (min)
     - r22, 14 threads (min)
     - Markers after it
   * - 0
     - 59.0
     - 44.8
     - 28,816 (both)
   * - 1
     - 86.1
     - 56.7
     - 3,277 (both)
   * - 2
     - stopped at 30%
     - 22.5
     - 1,805
   * - 3 to 6
     -
     - 15.9
     - 28, 15, 15, 0

Fourteen threads took the first two iterations from 145 to 101 minutes, with
the same markers. The router's resident size grew from 42.4 to 44.0 GB over
the first iteration (router's figures) and peaked at 47.5 GB in the second,
about 2 GB over r21 at the same point. The machine's memory in use, sampled
every 30 s with free, reached 48,198 MB of its 48,330 MB; the swap file stayed
unused. Iterations 0 and 1 used 12.7 and 12.9 of the 14 threads on average.
The router is still the run's largest stage and its only one over 40 GB.

Sign-off
--------

The whole ``signoff run signoff/fossano_onu.toml --record -j 12`` ran on the
final database, GDS and netlist in 66.2 minutes (runs/r22/signoff.txt for its
lines; runs/signoff_r22.csv for every check and figure, written by
scripts/signoff_table.py; runs/signoff.csv holds the recorded figures). Its
last half shared the machine with the trial of the fix below and with CI's
rehearsal, so its time is high, and the 40.1 GiB in its row of
runs/r22/stage_times.txt is the machine's memory in use, not the run's own.

Verdict: SIGNOFF FAIL, 25 checks pass, 3 fail (drc, slack, clocks), 6 do not
apply (frozen, antenna, rebuilt, levels, faults, record). It is the first whole
sign-off run since r15, and the first whole run in which rtl passes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rtl
     - pass, 2,557 s: the register-name synthesis holds on the routed netlist
   * - gatesim
     - 22 of 22 runs pass on the synthesized and the final netlist
   * - slack
     - **fail** by 0.048 ps at one endpoint: func setup at SS, from
       u_us_framer.u_gen.assembled_q_reg/QN to u_us_framer.scrambler_q[38]_reg/D
       (1 of 38,462 endpoints). Setup +186.8 ps at TT and +262.1 ps at FF;
       hold +13.0, +7.8 and +4.1 ps at SS, TT and FF; shift setup +5.22 ns
   * - clocks
     - **fail**: clock pin slew at TT over 60 ps on 27 of 18,595 flop clock
       pins in func and shift, worst 79.1 ps (u_us_bqm.rd_data_q[31]_reg/CLK);
       the other 26 items pass
   * - drc
     - **fail**: 3 markers of V7.M7.EN.1 (enclosure of V7 by M7 on two
       opposite sides, 11 nm) at (57.05, 59.06), (243.48, 118.46) and
       (243.48, 109.20) um, in the deck's sample of 118 of the die's 589
       windows; 46,073 markers in 16 rules that stock blocks also break are
       not judged
   * - ir
     - pass: 1.00% (7.01 mV) on the worse rail
   * - power
     - pass: 159.9 mW at TT on the workload, 110.7 mW of it in the macros
   * - routing, lvs, grid, placement, macros
     - pass; 128,164 placed cells, utilization 55.8%
   * - electrical, parasitics, corners, sdc, constrained, exceptions
     - pass
   * - lock, design, bench, coverage, mutants, size, equiv, structure,
       crossings, goals
     - pass

The three misses and their causes
---------------------------------

slack
   The ECO's setup repair stops at zero slack on the flow's own parasitics.
   Its first report read clk_core setup 0.0 ps, so the repair changed nothing
   for setup; after the ECO route the final stage read -0.0 ps on the same
   endpoint, and sign-off's extraction -0.048 ps. Fix (flow/eco.tcl, commit
   66e2842): the setup repair aims at a margin of 5 ps, as the hold repair
   does. Its trial, r22b, is below.

clocks
   The 27 pins are flops of the queue manager (rd_data_q, wreq_hot_q,
   select_d2_q) on three leaf nets of tap bqm_4:
   clknet_4_0_0, 4_2_0 and 4_3_0 of clk_core_bqm_4_tap0_net_regs, with 7 to 12
   sinks each. Their buffers stand in one column at x = 166.9 to 168.2 um, and
   the far sinks lie 40 to 76 um away (Manhattan), for example
   rd_data_q[31] at (128.7, 86.9) um on the buffer at (168.2, 82.9) um. The
   ECO already found these drivers (reports/clock_slew_drivers.txt) and sized
   them from BUFx12f to BUFx16f, but a stronger driver does not shorten the
   wire, and the far pins stay at 70 to 79 ps. r18 met the target (56.1 ps)
   with the synthesis before the register-name fix, whose netlist placed
   differently. The fix belongs in the tree: a leaf net may not span more
   than a bounded distance, or the ECO splits such a net with a buffer at its
   far sinks, as it does for the macro clock pins. Not yet written.

drc
   In the GDS, each marker is a 13-cut V7 array (via7_8_120_1600_13_1_340_128)
   of a stack from an M6 landing to an M8 strap, with no M7 strap under it: its
   only M7 is the via's own 32 nm wide rectangle, which gives the cuts no
   enclosure at the sides and none at the end. The grid's connection from M6 to
   M8 therefore needs an M7 pad of its own wherever it does not land on an M7
   strap (or the via rule a wider M7 enclosure). The deck ran on a random
   sample of windows, so there may be more such stacks outside it. Not yet
   fixed.

A flow lesson
-------------

The checkout of the run was moved from 7c3b80d to 855e332 while the router
ran, to take the pending rows out before sign-off. The sign-off target's
follow-on makes (own checks and views) then read the new Makefile, whose
synthesis stamp no longer lists flow/config.mk, and began to redo synthesis
and floorplan in the run's build folder. The make was stopped there, after the
sign-off run had ended; the final views were not touched. The project's own
checks below were run by hand on the final database, and the views were not
written. A run's checkout is not to be changed under it.

Own checks on the final views
-----------------------------

Run by hand on r22's final database after the make was stopped (see above),
with the parasitics that sign-off extracted:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scripts/report_clocks.py, SS (runs/r22/clocks_SS.txt)
     - **fail**: clk_core insertion 352.7 ps in region bqm (at most 350);
       other regions 328.4 to 334.3 ps, skew 64.6 ps; gates 0.6 ps apart;
       worst enable setup slack 246.7 ps (dsmac); macro clock pins at most
       60.2 ps (judged at TT only)
   * - scripts/report_clocks.py, TT (runs/r22/clocks_TT.txt)
     - **fail**: 27 flop clock pins over 60 ps (79.1 ps), as sign-off's clocks
       check; macro clock pins at most 43.0 ps, so the macro clock pin target
       is met; insertion 261.8 to 278.6 ps, skew 49.3 ps
   * - scripts/report_clocks.py, FF (runs/r22/clocks_FF.txt)
     - pass: insertion 224.3 to 240.9 ps, skew 44.7 ps
   * - scripts/report_vt.py (runs/r22/vt.txt)
     - pass: SLVT 2.22% of 128,164 logic cells
   * - scripts/check_scan.py
     - pass: 16 chains, 18,579 flops, 1,407 shift cycles (236 s)

The gated share is 88.0% of the clk_core flops. The insertion miss at SS has
the cause of the slew miss: the latest flops of region bqm are those on the
long leaf nets of tap bqm_4 (the tap's mean flop arrives at 330.6 ps at SS,
its far pins later). Not run by hand: the floorplan check, the four-state
reset and latency checks (CI runs the last two on every landing, on the same
RTL) and the views.

Trial r22b: the ECO's setup margin
----------------------------------

r22b is the ECO, ECO route, final and GDS of commit 66e2842 (flow/eco.tcl:
setup repair to a 5 ps margin) on a copy of r22's routed database, made with
``make -o build/fossano_onu/5_route.spef -o
build/fossano_onu/reports/clock_slew_drivers.txt gds``, so that make took the
kept extraction as it was. It ran beside r22's sign-off run and CI's rehearsal.
Only the slack check of sign-off was run on its final views
(``signoff run signoff/fossano_onu.toml --only slack -j 8 --out
build/signoff_slack``, runs/r22/r22b_slack.txt; SIGNOFF PARTIAL).

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r22b
   * - ECO setup repair
     - nothing to repair at 0 ps
     - 3 cells resized (1 up, 2 to a faster Vt), WNS +6.6 ps on the ECO's parasitics
   * - ECO hold repair
     - 49 buffers
     - 49 buffers
   * - ECO route
     - 17.7 min, 0 markers
     - 20.0 min, 0 markers (266, 27, 19, 18, 18, 0)
   * - final, own parasitics: clk_core setup / hold
     - -0.0 / +4.1 ps
     - +10.1 / +4.1 ps
   * - sign-off slack, func setup at SS / TT / FF
     - -0.048 / +186.8 / +262.1 ps
     - +10.1 / +186.8 / +262.1 ps
   * - sign-off slack, hold at SS / TT / FF
     - +13.0 / +7.8 / +4.1 ps
     - +13.0 / +7.8 / +4.1 ps
   * - sign-off slack check
     - fail (1 of 42 items)
     - pass (42 of 42)

The margin fixes the slack miss with three cell changes and no loss of hold.
The other checks were not run on r22b; its clock trees and grid are r22's, so
its clocks and drc checks would fail as r22's did.

Next
----

1. Clock leaf nets of tap bqm_4: bound the reach of a leaf net in the tree
   stage, or have the ECO split a leaf net whose far sinks see more than
   60 ps with a buffer among them, as it does for the macro clock pins; the
   same change should take region bqm's insertion at SS under 350 ps.
   scripts/leaf_reach.py lists the reach of every leaf net
   (runs/r22/leaf_reach.txt): 32 of 2,540 reach more than 30 um from their
   driver; the fifteen listed hold seven of tap bqm_4 (55 to 83 um) and four of
   clk_tx (48 to 104 um), whose
   pins still meet the target.
2. Grid: give each M6-M8 stack that stands on no M7 strap an M7 pad that
   encloses its V7 cuts, and check the deck on every window of the grid
   alone before a whole run.
3. A whole ``make signoff`` of the flow with both fixes, from an empty build
   folder, started early in a session: on this machine about 5 h 15 min, over
   the 5 h target, so the route time and the router's memory stay open.
