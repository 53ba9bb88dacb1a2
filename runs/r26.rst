r26: a whole run from an empty build folder with the tree, ECO and ECO route fixes
=================================================================================

Run r26 is ``make signoff RUN=r26`` in a build folder that started empty on
this machine. Its stages up to placement ran at commit 17cab72 and every later
stage at the commits named below; the stamps of synth to place are the same at
all of them, so make kept those databases, and the run is the same as one
from an empty build folder at commit 63f2c5d. It was stopped twice, each time
at the stage that a fix changed, and resumed by make from there:

1. The tree stage's first build (commit 84039d9) balanced the taps to
   349.1 ps, 14 ps over r24's tree. One tap set that target alone (below).
   The run was stopped in the grt stage, and commit 8bf35ed rebuilt the tree.
2. The ECO route's held round ended with 11 markers, and the free round that
   followed stopped after about 20 minutes on DRT-1231 at the SE pins of
   u_us_bqm.head_length_q[0][0]_reg and u_us_framer.buffer_mem[1][34]_reg,
   although the database held a preferred access point for both. A trial of
   the free round with the router's own pin access (commit 578c0ae) stopped
   on the same two pins and was abandoned. Commit 63f2c5d adds a second held
   round instead, and make redid the ECO stage from its start.

The tree
--------

The tree builder gives the flops of a tap that also reaches a macro clock pin
a tree of their own behind a buffer whose only load is that tree's root. Five
taps had one. On the first build, tap bqm_1_tap3 came out at 349.1 ps on
global-route parasitics and the next latest tap at 335.2 ps, so every other
tap of clk_core was padded up to 349.1 ps. A probe on the first build's tree
timed the five taps before and after removing that buffer: bqm_1_tap3 went
from 332.4 to 318.0 ps and bqm_5_tap0 from 275.6 to 260.7 ps on placement
estimates. flow/cts.tcl now removes it, and the rebuilt tree balanced its
taps to 334.6 ps::

    cts: 5 register buffers under taps with macros removed
    target 334.6 ps

The ECO
-------

The ECO (flow/eco.tcl) gave 11 macro clock pins buffers of their own, sized
three cells for setup (one up, two Vt swaps) and put in 421 hold buffers for
423 endpoints, now with a hold margin of 10 ps (r25: 5 ps, 19 buffers). Its
new late-leaf step found no flop clock pin later than 340 ps at SS on the
routed parasitics (latest 333.6 ps) and changed nothing. 901 nets were routed
again.

The ECO route
-------------

The held round ended with 11 markers, each between a held net and a net of
the ECO (a held wire over a new pin). flow/eco_release.tcl removed the wires
of the 8 held nets that the markers named, and the second held round routed
them from their guides beside the new cells and ended clean, so the free
round was not needed::

    eco_route: 11 markers after the held round
    eco_release: 11 markers name 16 nets; wires of 8 held nets removed
    eco_route: 0 markers after the held round
    eco_free: 0 markers after the held round

The held rounds took 15.2 and 10.3 minutes at about 30 GB, against r25's
held and free rounds of 7.8 and 37.9 minutes (45.8 GiB).

Verdict
-------

SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels, faults and
record were not applicable (runs/r26/signoff.txt, runs/signoff_r26.csv)::

    PASS  slack        42 of 42 items passed, 859 s
    PASS  electrical   13 of 13 items passed, 855 s
    PASS  clocks       28 of 28 items passed, 1358 s
    PASS  routing      5 of 5 items passed, 2013 s
    SIGNOFF PASS fossano_onu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r26
   * - setup WNS at SS / TT / FF (func)
     - +5.7 / +190.7 / +265.6 ps
     - +7.3 / +170.3 / +251.6 ps
   * - hold WNS at SS / TT / FF (func and shift)
     - -0.49 / +0.42 / +0.09 ps
     - +27.8 / +17.4 / +9.75 ps
   * - clk_core insertion at SS, by region
     - 333.1 to 356.0 ps (bqm over 350)
     - 329.1 to 333.7 ps
   * - clk_core skew at SS / TT / FF
     - 58.9 / 42.6 / 39.7 ps
     - 44.4 / 39.8 / 42.4 ps
   * - IR drop, worse rail
     - 0.98%
     - 0.94% (6.56 mV)
   * - power at TT
     - 160.5 mW
     - 160.3 mW
   * - placed cells
     - 127,885
     - 128,121
   * - ECO hold buffers
     - 19
     - 421
   * - ECO route after the held round
     - 1 marker, free round 37.9 min, 45.8 GiB
     - 11 markers, second held round 10.3 min, 28.9 GiB, clean

Own checks and views
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scripts/report_clocks.py, SS (runs/r26/clocks_SS.txt)
     - pass: clk_core insertion 329.1 (dsmac) to 333.7 ps (bqm), skew 44.4 ps;
       gate clock pins 1.5 ps apart; enable setup slack at least 327.7 ps
       (dsmac); clk_rx, clk_tx and clk_reg at most 107.6, 164.9 and 89.6 ps
   * - scripts/report_clocks.py, TT (runs/r26/clocks_TT.txt)
     - pass: insertion 257.4 to 264.1 ps, skew 39.8 ps; flop clock pins at
       most 24.9 ps, macro clock pins at most 43.3 ps
   * - scripts/report_clocks.py, FF (runs/r26/clocks_FF.txt)
     - pass: insertion 224.6 to 232.7 ps, skew 42.4 ps
   * - scripts/report_vt.py (runs/r26/vt.txt)
     - pass: SLVT 2.19% of 128,121 logic cells
   * - check_floorplan, check_scan, check_xprop, check_latency
     - pass (24 items; 16 chains, 18,579 flops, 1,407 shift cycles; latency 8,
       280 and 6 cycles)
   * - views
     - LEF, netlist (the one LVS compared) and Liberty (within 45 ps of flat
       port slacks at SS and FF) pass

The gated share is 88.0% of the clk_core flops.

Times
-----

runs/r26/stage_times.txt lists the stages that made the final databases:
162.7 minutes from an empty build folder, sign-off (33.9 minutes) included,
under the 5 h target. It leaves out what the two stops cost: the first tree
stage and part of grt (about 20 minutes), the ECO, held round and free round
that stopped (about 41 minutes) and the abandoned trial of the free round
(about 5 minutes). The router peaked at 45.6 GiB (47.8 GB read by
/usr/bin/time for the whole process), over the 40 GB target, so ``make
signoff`` ends with ``stage_times: FAIL over 5.0 h or 40.0 GB`` and exit 1
after every check and view has run. The miss stays in signoff/pending
(run_time). The ECO route no longer needs the free round here, whose 45.8 GiB
was r25's second peak.

Release bars
------------

``signoff run signoff/fossano_onu.toml --release -j 12`` ran in a clean clone
of commit 5bdc88c (this record's parent) whose build folder was r26's; the
stage stamps of 5bdc88c equal r26's, so the databases are those that it
builds. It gave SIGNOFF PASS with 29 checks in 31.9 minutes, and its record
check compared 21 figures with runs/signoff.csv and passed
(runs/r26/release.txt)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fossano_onu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Open
----

1. The router's memory (run_time in signoff/pending).
2. The free round stops on DRT-1231 at two untouched SE pins for a cause not
   yet known (eco_access). It is now the last resort after two held rounds.
3. This run's record names five commits. Release 1.0 needs one ``make
   signoff`` from an empty build folder at a single commit, which repeats
   these figures; it has not been run.
