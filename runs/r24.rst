r24: a whole run on a faster machine, and the ECO route's lost wires
====================================================================

Run r24 is ``make signoff RUN=r24`` from an empty build folder, in a checkout
of commit 0e8807d. Its flow is that of r23 with one change to the ECO stage
(commit d3bdded): every buffer that drives an output port and stands over 90%
of the 320 ps slew limit is sized up. The electrical row was taken out of
signoff/pending before the run, so that sign-off judged that check.

The run went to a replacement machine of the same kind (15 cores, 47 GB),
which is much faster than the one that ran r23: the router took 47.9 minutes
against 121.9, and the whole run 130.1 minutes against 277.3. Results are not
the same as r23's, although every stage script up to the ECO is unchanged, so
r24's figures stand on their own.

Stages
------

From runs/r24/stage_times.txt, in minutes and GiB:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall (min)
     - Peak (GiB)
     - Result
   * - synth to place
     - 12.1
     - 2.4
     -
   * - cts
     - 11.1
     - 4.0
     -
   * - grt
     - 8.4
     - 4.0
     - no overflow; clk_core setup -6.5 ps (55 endpoints), hold -2.3 ps
   * - route, 14 threads
     - 47.9
     - 45.6
     - 0 markers after 7 iterations (28,708, 3,169, 1,661, 24, 10, 10, 0)
   * - extract, clock slew
     - 2.2
     - 1.9
     -
   * - eco
     - 4.5
     - 5.7
     - 11 macro clock pins on own buffers; scan_out_15_buffer and
       scan_out_3_buffer from BUFx2 to BUFx4; setup from -3.8 ps to +6.0 ps;
       19 hold buffers
   * - eco route
     - 12.4
     - 17.6
     - held round 1 marker, free round 2; **128,916 nets left without wires**
   * - final, gds
     - 5.1
     - 4.5
     -
   * - sign-off
     - 23.2
     - 22.2
     - SIGNOFF FAIL

Verdict
-------

SIGNOFF FAIL, 23 checks pass and four fail (routing, lvs, parasitics,
slack). Electrical, which failed in r23 on scan_out_10_buffer, passes with
13 of 13 items. The other four failures have one cause::

    fail opens: 128916 of 129165 signal nets open: scan_en (scan_en_buffer18841/A on M1 at 297.783 186.705 um does not reach port scan_en), clk_core (...) and 128911 more
    fail SS: 128916 of 129048 loaded nets have no or partial parasitics (unrouted or open?)
    fail hold/func/FF: -0.054897 ns (at least 0), ... 953 of 38432 endpoints miss

The final database has 4,467 um of signal wire, against about 840,000 in
r23. The ECO route holds every routed net fixed as special wiring during its
first round, gives the wires back, and, when that round leaves markers, runs
a second round with every wire free. In r24 the held round ended with one
short on M2 (net16591 against net23813), so the second round ran for the
first time in a whole run. It was a second detailed_route in the same
session, and the router kept its own copy of the design from the first call,
with the 128,916 held nets still special (its log counts 120,000 special nets
again while reading the design). It wrote back only the wires of the nets it
had routed itself, and the held nets came out with none. The script checked
for unwired nets after the first round only, so the stage passed, and the
final stage and GDS went on from a database that was open everywhere. The
hold misses follow from the missing parasitics.

Fix (commit 3a2c230): the free round runs in a session of its own
(flow/eco_free.tcl), which reads the database that the held round writes, and
both rounds stop on any signal net without wires (flow/wire_check.tcl). The
check fails on r24's 6_eco.odb (128,916 signal nets without wires) and passes
on r24's 5_route.odb. Run r25 reruns the ECO and everything after it on r24's
routed database.

The router's peak of 45.6 GiB is again over the 40 GB target. The own checks
after sign-off failed as well (the clock report on an unrouted clock network,
and the netlist view, whose check wants sign-off's LVS to have passed); they
were not read further.
