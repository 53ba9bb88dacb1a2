r25: the ECO and everything after it again, with the free round in its own session
==================================================================================

Run r25 is ``make signoff RUN=r25`` in a checkout of commit 3a2c230, on a copy
of r24's build folder. The stage stamps of synth to extract were unchanged, so
make reused r24's databases up to the routed one and redid the ECO, its route,
the final stage, the GDS, sign-off, the own checks and the views. The only
flow change against r24 is the ECO route's free round, which now runs in a
session of its own (flow/eco_free.tcl), with a check after each round that
no signal net is left without wires (runs/r24.rst).

The ECO route
-------------

The ECO repeated r24's edits: 11 macro clock pins on buffers of their own,
scan_out_15_buffer and scan_out_3_buffer from BUFx2 to BUFx4, one cell swapped
for setup and 19 hold buffers. The held round again ended with one short on
M2, and the free round, read from 6_eco_held.odb in a new session, cleared
it::

    eco_route: 1 markers after the held round
    eco_route: every signal net has wires
    eco_free: 0 markers after the free round
    eco_free: every signal net has wires

The free round is no small repair, though. With every net's wires on the
block the router worked every tile of the die, as in a full route: 37.9
minutes and 45.8 GiB, against 7.8 minutes and 17.2 GiB for the held round.

Verdict
-------

SIGNOFF FAIL, 26 checks pass and one fails (slack). Routing, lvs, parasitics,
electrical, drc, clocks, ir, power, gatesim, rtl, mutants and goals pass::

    FAIL  slack        40 of 42 items passed, 830 s
            fail hold/func/SS: -0.000492 ns (at least 0), scan_in[12] to u_ds_mac.ds_count[3][28]_reg/SI; 1 of 38432 endpoints miss, by 0.000492 ns in all
            fail hold/shift/SS: -0.000492 ns (at least 0), scan_in[12] to u_ds_mac.ds_count[3][28]_reg/SI; 1 of 38412 endpoints miss, by 0.000492 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r25
   * - setup WNS at SS / TT / FF
     - +7.5 / +169.9 / +250.3 ps
     - +5.7 / +190.7 / +265.6 ps
   * - hold WNS at SS / TT / FF
     - +20.9 / +12.1 / +4.6 ps
     - **-0.49** / +0.42 / +0.09 ps
   * - electrical
     - fail, scan_out_10_buffer/Y 326.7 ps
     - pass, 13 of 13
   * - IR drop, worse rail
     - 0.92%
     - 0.98% (6.86 mV)
   * - power at TT
     - 160.1 mW
     - 160.5 mW
   * - placed cells
     - 128,714
     - 127,885
   * - drc
     - pass, 118 of 589 windows
     - pass, 118 of 589 windows

The hold miss is a port path. The input delay of scan_in[12] counts from the
clock pin of a flop in region usfr (279.4 ps at SS), and the capturing flop
sits in region dsmac at 327.3 ps. The path has only the port wire and the
BUFx2 at the port (66.2 ps), so it ends 0.49 ps short of the 10 ps
uncertainty plus the flop's 8.9 ps hold time. A probe session that reads
r25's final database with sign-off's SS libraries, parasitics and SDC gives
the same -0.49 ps. Swapping the capturing flop to RVT or SLVT (no routing
needed) gave -0.51 and -1.21 ps, so the fix needs a delay cell on the path
and routing. The ECO repairs hold to 5 ps above zero on its own parasitics,
and its final report read clk_core hold at +4.9 ps; sign-off's parasitics
take up to 5.4 ps more from these short paths, and the TT and FF margins
(+0.42 and +0.09 ps) show the same. The ECO's hold margin has to cover that
difference, or a last hold round has to read sign-off's parasitics, as the
setup margin already does. The item is listed in signoff/pending
(fossano_onu:slack).

Own checks and views
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scripts/report_clocks.py, SS (runs/r25/clocks_SS.txt)
     - **fail**: clk_core insertion 333.1 to 356.0 ps by region (bqm 356.0
       against 350), skew 58.9 ps; gates 1.1 ps apart; enable setup slack at
       least 327.4 ps
   * - scripts/report_clocks.py, TT (runs/r25/clocks_TT.txt)
     - pass: insertion 266.9 to 281.2 ps, skew 42.6 ps; flop clock pins at most
       43.1 ps, macro clock pins at most 43.4 ps
   * - scripts/report_clocks.py, FF (runs/r25/clocks_FF.txt)
     - pass: insertion 230.3 to 245.1 ps, skew 39.7 ps
   * - scripts/report_vt.py (runs/r25/vt.txt)
     - pass: SLVT 2.25% of 127,885 logic cells
   * - check_floorplan, check_scan, check_xprop, check_latency
     - pass (24 items; 16 chains, 18,579 flops, 1,407 shift cycles; latency 8,
       280 and 6 cycles)
   * - views
     - LEF, netlist (LVS passed) and Liberty (within 45 ps of flat port slacks
       at SS and FF) pass

The tree stage of r24 balanced the taps to 343.3 ps on its own estimates (r23:
340.9 ps), and region bqm came out 12.7 ps later than that on sign-off's SS
parasitics. The 350 ps target then has no room for routing. The miss is
listed in signoff/pending (clock_insertion).

Times
-----

runs/r25/stage_times.txt lists the reused stages with r24's times. The
stages that r25 ran took 103.6 minutes. Sign-off took 40.1 of them, against
r24's 23.2 on its open database, and its routing check finished last, 2,384 s
after the start (802 s in r24). With r24's 81.7 minutes of stages up to
extraction, a run from an empty build folder with this flow takes about 185
minutes on this machine, within the 5 h target. The peak stays over 40 GB
(router 45.6 GiB, free ECO round 45.8 GiB).

Next
----

1. Hold margin: raise the ECO's hold margin for the paths from ports, or add a
   hold round on sign-off's parasitics, and keep the held round's result
   whole so that the free round is not needed.
2. Insertion of region bqm at SS: a balance target for the taps some 10 ps
   lower, measured on routed parasitics.
3. The router's memory.
