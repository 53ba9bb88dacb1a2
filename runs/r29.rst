r29: a whole run of the current flow
===================================

Run r29 is ``make signoff RUN=r29`` in a build folder that started empty on
this machine. It is made of three parts, and make kept every database whose
stage stamp was unchanged:

1. Synthesis to placement ran as run r28, at commit 7114544 (runs/r28.rst).
   Those stages have the same stamps at every later commit, so run r29 took
   r28's databases, logs and stamps for them.
2. The tree stage to detailed routing ran at commit 7eecc39, which cuts an
   oversized trunk group in two.
3. The ECO onward ran at commit 05344ed. Two earlier ECOs of this run were
   stopped, as described below.

The stamps of 05344ed and of the commit that records this run equal r29's
for every stage, so its databases are those that a ``make signoff`` from an
empty build folder builds there. The run was meant for release 1.0, which
its hold miss (below) prevents. No second whole run was made to show that the tools repeat
themselves. The one difference of that kind that we saw, the gate numbers of
synthesis, is removed since 7114544 (runs/r27.rst).

The tree
--------

With the groups of 1,211 and 1,123 sinks of region bqm cut in two, the
trunk has 29 groups (runs/r29/clock_trunk.txt), and the tree stage balanced
its taps to 335.0 ps on global-route parasitics (r28: 350.4 ps, r26: 334.6
ps) with 105 delay buffers in the first round and 9 in the second
(runs/r29/clock_balance.txt)::

    target 335.0 ps

The latest taps are those of usfr group 0 at the far end of the south band.
The grt stage ended without overflow (24.4% of the resources in use) and with
a setup WNS of -14.0 ps on global-route parasitics before the router (r26:
-19.2 ps). Detailed routing ended with 0 violations after 51.8 minutes.

The ECO
-------

The first ECO (commit 7eecc39) found the latest flop clock pin at 346.9 ps at
SS on routed parasitics, under two leaf buffers of the register tree of tap
bqm_7_tap0, which also drives macro clock pins. The late-leaf
step gave both the next size (BUFx12f to BUFx16f), and the flops came out
later, at 351.4 ps, since a larger buffer loads its own driver more. The
second round sized them up again without timing the result. We stopped the
ECO route, and commit f202fff times every new size and takes it back when its
own flops came out later. The second ECO, at f202fff, reused the name
``before`` for the late-leaf step, which overwrote the ECO's record of the
cells as routed, and it destroyed the wires of all 129,909 nets. It was
stopped in its route, and commit 05344ed renamed the step's variables. The
third ECO gave::

    eco: late leaves, round 1: latest flop clock pin 346.9 ps at SS
    eco: late leaves, round 2: latest flop clock pin 351.4 ps at SS
    eco: late leaves, round 3: latest flop clock pin 346.9 ps at SS
    eco: 678 nets routed again

Both sizes were taken back, so the step changed nothing (runs/r29/eco.txt).
The ECO gave 12 macro clock pins buffers of their own, 27 buffers of design
repair and 297 hold buffers. The held round of the ECO route ended with 9
markers, flow/eco_release.tcl removed the wires of the 6 held nets that they
named, and the second held round ended clean (runs/r29/eco_route.txt)::

    eco_route: 9 markers after the held round
    eco_release: 9 markers name 12 nets; wires of 6 held nets removed
    eco_route: 0 markers after the held round

The held rounds took 14.5 and 11.9 minutes at 32.7 and 34.0 GB.

Verdict
-------

SIGNOFF FAIL, 27 checks passed and slack failed; frozen, antenna, rebuilt,
levels, faults and record were not applicable (runs/r29/signoff.txt,
runs/signoff_r29.csv)::

    FAIL  slack        40 of 42 items passed, 779 s
    PASS  clocks       28 of 28 items passed, 1361 s
    PASS  routing      5 of 5 items passed, 1901 s
    SIGNOFF FAIL fossano_onu (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold misses at FF in both modes, on three of 38,432 endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Start point
     - Hold slack at FF (ps)
   * - u_us_bqm.g_bank[9].u_bank.u_macro/addr_in[3]
     - u_us_bqm.wreq_addr_q[3]_reg
     - -8.98
   * - u_us_framer.line_offset_q[7]_reg/SI
     - u_us_bqm.wreq_addr_q[3]_reg
     - -5.71
   * - u_mpcp.u_grants.grant_length[10]_reg/D
     - u_us_bqm.rreq_hot_q[7]_reg
     - -1.0

The flow's own report after the ECO route, on its own extraction, reads the
same -9.0 ps. We timed the second path on the ECO's output database with the
router's parasitics, in a session of its own. The output net of
wreq_addr_q[3]_reg, which the ECO had changed, still carried the routed load
that the SPEF gives it from before the ECO, 28.0 fF, and the path had +41.8 ps
of hold slack. Once routed again, the net carries 3.4 fF, and the slack is
-5.71 ps::

    4   28.0  149.2   69.9  251.7 v u_us_bqm.wreq_addr_q[3]_reg/QN (SDFHx1_ASAP7_75t_L)
                                  41.8   slack (MET)

A probe on r29's routed database shows why. The same net has 25.6 fF of
routed wire there, and after a buffer was put on one of its loads, as the
hold repair does, the timer still read 25.2 fF of wire for it: the SPEF's
parasitics stay on a net that the ECO changes. After the ECO and its route
the net has four loads and 3.4 fF in all, against five loads and 28.0 fF
before, so its delay fell by about 35 ps, which the hold repair never saw. On
r26 the same ECO left +9.75 ps. Run r30 took r29's routed database and ran the ECO with placement
estimates set before the SPEF was read, so that changed nets would get
estimates. The ECO stopped at its first buffer::

    [ERROR EST-0104] inconsistent parasitics state

That change was taken back. A probe then found the order that the estimator
accepts: on r29's routed database, with the incremental router started first,
placement estimates and then the SPEF, a buffer on one load of the same net
made the timer estimate that net again (19.0 fF of wire against the SPEF's
25.6 fF), and no EST-0104 came. Run r31 ran the ECO in that order, from r29's
routed database. Its design repair then timed every net it visited on
estimates and put in 5,214 buffers in 1,083 nets, against 27 buffers in 20
nets on r29::

    [INFO RSZ-0039] Resized 365 instances.
    [INFO RSZ-0038] Inserted 5214 buffers in 1083 nets.

r31 was stopped in the ECO and the change taken back. The miss stays in
signoff/pending (slack), with a hold round on the ECO-routed database and its
own extraction as the next step.

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r29
   * - setup WNS at SS / TT / FF (func)
     - +7.3 / +170.3 / +251.6 ps
     - +4.99 / +177.2 / +257.6 ps
   * - hold WNS at SS / TT / FF (func and shift)
     - +27.8 / +17.4 / +9.75 ps
     - +14.1 / +1.7 / -8.98 ps
   * - clk_core insertion at SS, by region
     - 329.1 to 333.7 ps
     - 321.3 to 338.7 ps
   * - clk_core skew at SS / TT / FF
     - 44.4 / 39.8 / 42.4 ps
     - 54.8 / 44.5 / 42.3 ps
   * - IR drop, worse rail
     - 0.94% (6.56 mV)
     - 0.98% (6.83 mV)
   * - power at TT
     - 160.3 mW
     - 160.3 mW
   * - placed cells
     - 128,121
     - 128,629
   * - ECO hold buffers
     - 421
     - 297
   * - ECO route after the held round
     - 11 markers, second held round clean
     - 9 markers, second held round clean

Own checks and views
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scripts/report_clocks.py, SS (runs/r29/clocks_SS.txt)
     - pass: clk_core insertion 321.3 (fec) to 338.7 ps (bqm), skew 54.8 ps;
       gate clock pins 0.9 ps apart; enable setup slack at least 321.4 ps
       (usfr); clk_rx, clk_tx and clk_reg at most 106.3, 200.8 and 96.3 ps
   * - scripts/report_clocks.py, TT (runs/r29/clocks_TT.txt)
     - pass: insertion 255.0 to 268.8 ps, skew 44.5 ps; flop clock pins at
       most 22.4 ps, macro clock pins at most 46.2 ps
   * - scripts/report_clocks.py, FF (runs/r29/clocks_FF.txt)
     - pass: insertion 220.6 to 233.2 ps, skew 42.3 ps
   * - scripts/report_vt.py (runs/r29/vt.txt)
     - pass: SLVT 2.20% of 128,629 logic cells
   * - check_floorplan, check_scan, check_xprop, check_latency
     - pass (24 items; 16 chains, 18,579 flops, 1,407 shift cycles; latency 8,
       280 and 6 cycles)
   * - views
     - LEF, netlist (the one LVS compared) and Liberty (within 45 ps of flat
       port slacks at SS and FF) pass

The gated share is 88.0% of the clk_core flops.

Times
-----

runs/r29/stage_times.txt lists the stages that made the final databases:
162.1 minutes, sign-off (32.0 minutes) included, under the 5 h target. It
leaves out the stopped runs and ECOs (r28's tree, grt and part of its route,
and two ECOs with part of their routes, about 80 minutes in all). The router
peaked at 46.0 GB, over the 40 GB target, so ``make signoff`` ends with
``stage_times: FAIL over 5.0 h or 40.0 GB`` and exit 1 after every check and
view has run (signoff/pending, run_time).
