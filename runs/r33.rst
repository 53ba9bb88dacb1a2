Run r33: make signoff from an empty build folder, with the tap ceiling
======================================================================

Run r33 is ``make signoff RUN=r33`` in a fresh clone, with build/ a link to
an empty folder on this machine. It is the first whole run with the sorted
names of synthesis's assignment buffers (commit add2cd4) and with the latest-
flop ceiling of the tap balance (commits 4f8ac81, 48a529e and 91138a1).

How the run was made
--------------------

The clone started at 4f8ac81. That commit's ceiling held every tap's latest
flop to 340 ps; a trial of its tree stage on r32's placement showed it holding
back one buffer from five taps whose flops lie close together, so the run was
stopped during placement and the ceiling limited to taps with macros
(48a529e). The tree stage of that commit gave one BUFx4 in front of
bqm_6_tap0 37.1 ps where the step is 25, and left that tap's latest flop at
347.1 ps on global-route parasitics (first tree, below); the run was stopped
during global routing, the delay buffer of such a tap now takes the next size
(91138a1), and the run went on at 91138a1 from placement, since the placement
stage reads flow/trunk.tcl. Synthesis, floorplan, power grid and global
placement ran once, at 4f8ac81; their inputs are the same at 91138a1 (the
build's stage stamps, which hash the content of each stage's inputs, did not
change), and every later stage ran once, at 91138a1.

The tap balance
---------------

The taps with macro clock pins are marked M in reports/clock_balance.txt. On
the first tree (48a529e):

.. list-table::
   :header-rows: 1

   * - Tap
     - Round 1: mean / latest (ps)
     - Buffers
     - Round 2: mean / latest (ps)
   * - bqm_7_tap0 (M)
     - 261.5 / 272.9
     - 2 (3 by the mean; the ceiling)
     - 313.9 / 325.3
   * - bqm_6_tap0 (M)
     - 305.5 / 310.0
     - 1
     - 342.6 / 347.1 (37.1 ps for one BUFx4)

On the tree of 91138a1 (the same placement, so the same first round), the
delay buffer of bqm_6_tap0 became a BUFx8 in round 2, and round 3 read that
tap at 331.5 / 336.0 ps against the balance target of 332.5 ps
(runs/r33/clock_balance.txt).

From placement to the route
---------------------------

Figures from the flow's own reports (SS and FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Cells
   * - placement
     - -16.8 ps
     - +34.4 ps
     - 120,428
   * - tree
     - -2.2 ps
     - +9.1 ps
     - 128,712
   * - global route, after repair
     - -15.3 ps (54 endpoints)
     - +3.0 ps
     - 129,108
   * - routed SPEF, before the ECO
     - +0.5 ps
     - -7.7 ps (12 endpoints)
     - 

Global routing ended with no overflow (24.4% of the resources in use). Its
hold repair took about 16 minutes for 335 buffers (the stage 37.9 minutes,
against 9.0 on r32), the longest step of the stage; the reason was not
looked into. Detailed routing ended with no violation after 47.4 minutes at
14 threads, with a peak of 46.4 GB.

ECO round and hold round
------------------------

The first round put 12 macro clock pins on buffers of their own, read the
latest flop clock pin at 339.0 ps at SS, under the late-leaf step's 340 ps, so
it resized no leaf buffer, and repaired design (8 resizes, 11 buffers), setup
(2 endpoints under its 5 ps margin, 2 resizes, no pin swap, no buffer) and
hold (493 buffers). It released 1045 nets; their route ended with 14 markers
after the held round and none after the second (runs/r33/eco_route.txt).

The hold round read the extraction of the ECO-routed database: 5 endpoints
under 10 ps of hold slack (worst +9.78 ps at u_mpcp.u_grants.burst_left[8]_reg/SI)
and none under 0 ps of setup slack. It put in 5 hold buffers and routed 10
nets again with no marker; the flow's view after it read hold +10.0 ps and
setup +7.51 ps (runs/r33/hold.txt, runs/r33/final_report.txt).

Sign-off
--------

``signoff run signoff/fossano_onu.toml --record -j 12`` gave **SIGNOFF PASS**,
28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable (runs/r33/signoff.txt, runs/signoff_r33.csv):

* setup +7.51 ps at SS in func (+193.9 at TT, +267.2 at FF); shift +5215 ps;
* hold +8.54 ps at FF (+16.1 at TT, +26.0 at SS), the same in both modes;
* power 160.2 mW at TT on the workload, 110.7 mW of it in the macros;
* static IR drop 1.01% (7.10 mV) on the worse rail;
* 125,365 synthesized and 129,629 placed cells, 55.98% utilization;
* DRC: no marker outside the 16 rules that stock blocks break, in the deck's
  sample of 118 of the 589 windows; LVS and routing pass.

The project's own checks on the same build (``make own-checks``, from the
make log):

* scripts/report_clocks.py passes at SS, TT and FF: clk_core insertion at most
  339.0 ps at SS (ungated branch; bqm 327.1 ps), skew 57.0 / 50.8 / 52.4 ps at
  SS / TT / FF, gate clock pins within 1.7 ps at SS, gated share 88.0%, flop
  and macro clock pin slew at TT at most 20.7 and 45.2 ps
  (runs/r33/clocks_SS.txt, TT, FF);
* scripts/report_vt.py: SLVT 2.18% of 129,629 logic cells (runs/r33/vt.txt);
* scripts/check_scan.py on the final database: 16 chains, 18,579 flops,
  1,407 shift cycles, pass;
* scripts/check_xprop.py: pass; the latency check: 8 cycles in bypass, 280
  with FEC, grant match to crossing K = 6 on every burst, pass;
* the views: the LEF check, the Liberty comparison (largest difference
  +31.8 ps against the 45 ps margin, runs/r33/views_comparison.txt) and the
  netlist check pass;
* scripts/stage_times.py: 207.9 minutes in all, under 5 hours, but the router
  peaked at 46.4 GB against 40 GB, so it fails, and ``make signoff`` exits 1
  for this miss alone (signoff/pending, run_time). The sum counts each stage's
  last run: the placement, tree and global-route stages ran again after the
  stops above, and their first, stopped runs are not in it.
