Run r32: make signoff from an empty build folder, with the hold round
=====================================================================

Run r32 is ``make signoff RUN=r32`` in a fresh clone, with build/ a link to
an empty folder on this machine. The clone was at commit 279f62f for
synthesis to the clock-slew step and moved to 786d7e2 before the ECO; the
inputs of those stages are the same at both commits (equal stage stamps).
The first ECO round and the first hold round ran at 786d7e2, a second hold
round at e37ebc3 (the hold round's setup repair), and a third trial of the
hold round as trial h32 (below). Sign-off ran twice, once after each of the
first two hold rounds.

Synthesis did not repeat
------------------------

r32's netlist has the same 125,384 cells as r29's, but 226 lines differ: the
BUFx2 cells that ``insbuf`` puts on assignments between named wires (for
example in u_mpcp.u_time's prefix adders) come in another order and with
other numbers. Two earlier syntheses in a row had given the same netlist; a
third and a fourth did not, so the order still changes between runs. The
placement followed, and the run went its own way from there:

.. list-table::
   :header-rows: 1

   * - Figure (flow reports, SS and FF)
     - r29
     - r32
   * - cells after placement
     - 120,469
     - 120,420
   * - setup WNS after placement
     - +2.5 ps
     - -2.8 ps
   * - setup WNS after global route
     - -14.0 ps
     - -58.9 ps
   * - setup WNS on the routed SPEF, before the ECO
     - -3.0 ps
     - -29.3 ps
   * - latest flop clock pin at SS in the ECO
     - 346.9 ps
     - 345.6 ps (350.1 after its late-leaf sizes, all taken back)

The fix, left open, is to name each ``insbuf`` buffer after the wire it
drives and to rename them in sorted order, as synthesis already does for the
mapped gates.

First ECO round and hold round
------------------------------

The first round inserted 31 design buffers, 17 Vt swaps, 4 pin swaps and 388
hold buffers, and released 896 nets; its route ended with 4 markers after the
held round and none after the second. Its own view read setup +9.8 ps.

The hold round then read the extraction of the ECO-routed database:

* 23 endpoints under 10 ps of hold slack (worst -0.21 ps, at
  u_us_bqm.drop_low_q[12]_reg/SI), fixed with 23 hold buffers;
* 4 setup misses, u_us_framer.u_gen.assembly_q[35], [43], [59] and [51] at
  -32.3 to -21.5 ps. At 786d7e2 the round repaired only hold.

Sign-off of that database (first pass): SIGNOFF FAIL, 27 checks pass, slack
fails on setup at SS, -32.3 ps on 4 of 38,462 endpoints; hold +5.23 ps at
its worst corner, so the hold round closed the hold miss that r29 had.

At e37ebc3 the hold round also repairs setup. It swapped pins on 4
instances and read +9.98 ps; the route after it and sign-off (second pass)
read -28.7 ps on the same 4 endpoints. The worst path ends on a wire of
41.5 fF from place11465 (BUFx10, 8 loads) that takes 147.6 ps to
u_us_framer.u_gen.gate203800. A pin swap disconnects and reconnects the pin,
which then has no place in the extracted network, and the timer reads no wire
to it; the first round's 4 pin swaps read its +9.8 ps the same way. Trial
h32 below repairs setup by sizing and Vt alone.

The clock tree of r32 also misses the insertion target: the project's clock
report on sign-off's SS parasitics reads 358.6 ps in region bqm against
350 ps (skew 73.0 ps for clk_core, within 80 ps). Sign-off's own clocks
check passes. The ECO's late-leaf step tried the next size on six bqm leaf
buffers and took all six back, since each made its own flops later.

Trial h32 and the third sign-off pass
-------------------------------------

At 1c6e1c4 the hold round repairs setup by sizing and Vt alone. On a copy of
r32's ECO database (trial h32, 8 threads, router on 14) it resized 6 cells
(2 larger, 4 to a faster Vt) and read +5.96 ps, then put in 23 hold buffers;
46 nets were routed again (1 marker after the held round, 0 after the
second). The flow's extraction of the result read setup +6.0 ps and hold
+10.0 ps. Its databases, reports and logs were copied into r32's build
folder, and ``make signoff RUN=r32`` went on from the stream-out.

Sign-off (third pass, runs/r32/signoff.txt, runs/signoff_r32.csv):
**SIGNOFF PASS**, 28 checks pass, none fails. Setup +6.04 ps and hold
+4.19 ps at their worst corners; power 159.8 mW; IR drop 1.04% (7.25 mV);
128,600 placed cells. The project's own checks pass except the clock report
at SS: clk_core region bqm reaches 358.6 ps of insertion against the 350 ps
target (TT 285.5 ps, FF 248.5 ps; skew 73.0 / 60.7 / 55.0 ps at SS / TT /
FF, within 80 ps; runs/r32/clocks_SS.txt). The views pass their checks. The
stages took 170.0 min with sign-off, and the router peaked at 45.8 GB
against 40 GB, so scripts/stage_times.py fails as before
(runs/r32/stage_times.txt).

``signoff run --release`` was not run on r32: its stages ran at four commits
and its last hold round in a copy of its build, so it is not one clean run of
one commit, and release 1.0 is not made. Synthesis now names its assignment
buffers in a fixed order (commit add2cd4), so a whole run of that commit
will differ from r32 from placement on.
