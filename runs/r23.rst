r23: a whole run with the grid's M7 patches and the leaf split
==============================================================

Run r23 is ``make signoff RUN=r23`` from an empty build folder, in a checkout
of commit 37e59b1 that stayed at that commit for the whole run. Against r22 it
changes two stage scripts and the pending list:

* flow/grid.tcl: an M7 patch on every column of V7 cuts of the grid's stacks.
* flow/trunk.tcl and flow/cts.tcl: leaves of the clock trees whose flops lie
  more than 30 um from their buffer are cut at their flops.
* signoff/pending: the drc, clocks and slack rows are gone, so that sign-off
  judges those checks without them. The ECO's 5 ps setup margin (commit
  66e2842, trial r22b) is in the flow as well.

The grid's V7 columns
---------------------

Each stack from the M5 straps to an M8 strap is split at M6 into one pad per
cut row, and the M6 to M7 and M7 to M8 vias that pdngen generates come from
the kit's via rules. The rule for M7 to M8 asks for no enclosure on M7, so the
M7 of a column is a strip exactly as wide as a cut (32 nm) and exactly as long
as the column of V7 cuts. The M6 to M7 vias add M7 that reaches 11 nm past
each V6 cut, but in the taller stacks over the macros the V6 and V7 cuts sit
on different rows, so the first and last V7 cut of such a column have M7 on
one side only. The deck wants 11 nm on two opposite sides (V7.M7.EN.1).

On r22's final GDS, a count of V7 cuts that lack 11 nm of M7 on at least one
side in each direction (KLayout, every cut of the die) gives 334 of 7,590
cuts. Sign-off reported three of them: it runs the deck on a sample of
windows, and the deck's form of the rule (edges of one enclosure check less
those of another) reported only some of the cuts of that shape; run on the
whole die as one layout, the same rule line reported none, and on the copies
of the layout that sign-off cut for its windows, the cuts that it had
reported. The cause is the same at every one of the 334.

The fix (flow/grid.tcl, pad_v7_columns): after pdngen, every M7 to M8 via
of VDD and VSS gets, for each column of its cuts, an M7 rectangle of the cut's
width from 11 nm below the lowest cut to 11 nm above the highest. The rectangle
stays inside the M8 strap's outline (the cuts have 16 nm of M8 beyond them),
so it takes no routing room that the stack did not already take. On r22's
floorplan the pdn stage padded 3,612 columns.

The long leaves
---------------

The tree builder places each of its buffers at a point of its own topology,
and legalization may push it further. Where the flops of a leaf sit in the
channels between the bank macros, a leaf buffer can end up tens of um from
them: in r22, three leaves of tap bqm_4 had their buffers in one column at
x = 167 to 169 um and flops 40 to 83 um away, which gave 27 flop clock pins
70 to 79 ps of slew at TT and the latest flops of region bqm (352.7 ps at SS).

The fix (flow/trunk.tcl, split_far_leaves, called by flow/cts.tcl right after
the tree builder): a clock net whose loads are all flop clock pins and whose
farthest flop lies more than 30 um (Manhattan) from its buffer has its flops
grouped by position, merging the two groups with the smallest common box
while that box measures at most 30 um in half perimeter. The buffer moves to
the middle of the largest group, and every other group gets a copy of the
buffer fed from the buffer's own input net, so that no flop gains or loses a
level. The net that feeds the buffer and its copies gets longer instead; it
drives buffer inputs only, whose slew has no 60 ps target and whose load is
small. Leaves with a macro pin or a buffer among their loads are left alone
(the ECO gives each macro clock pin a buffer of its own).

On r22's tree (4_1_tree.odb) the procedure moved or split 10 leaves; in r23 it
moved or split 15 (reports/clock_leaves.txt of the tree stage), 8 of them in
region bqm. The worst flop clock pin slew of the tree stage, on placement
parasitics at SS, fell from 96.1 ps in r22 to 27.7 ps in r23
(scripts/report_clocks.py on each 4_cts.odb).

Stages
------

/usr/bin/time's figures, in minutes and GiB as scripts/stage_times.py gives
them (runs/r23/stage_times.txt):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall (min)
     - Peak (GiB)
     - Result
   * - synth, floorplan, pdn, global, place
     - 24.4
     - 2.4
     - 3,612 V7 columns padded on M7
   * - cts
     - 21.0
     - 4.0
     - 15 leaves moved or split; taps balanced to 340.9 ps (r22: 334.2)
   * - grt
     - 15.5
     - 4.0
     - no overflow; clk_core setup -22.3 ps (403 endpoints), hold -2.1 ps
   * - route, 14 threads
     - 121.9
     - 45.4
     - 0 markers after 7 iterations (28,976, 3,082, 1,813, 27, 11, 11, 0)
   * - extract, clock slew
     - 4.6
     - 1.9
     - no flop clock pin over the target before the ECO; 12 macro clock pins
       at 64 to 141 ps
   * - eco
     - 9.3
     - 5.7
     - 12 macro clock pins on buffers of their own; setup from -15.2 ps
       (3 endpoints) to +7.2 ps with 5 cells resized; hold from -4.8 ps with
       47 buffers
   * - eco route
     - 15.3
     - 19.5
     - 0 markers after the held round
   * - final
     - 10.9
     - 5.0
     - own parasitics: clk_core setup +7.5 ps, hold +4.6 ps; clk_reg +819.1,
       clk_rx +682.8, clk_tx +594.9 ps; antenna check 0 violations
   * - gds
     - 0.4
     - 1.1
     -

The stages to GDS add up to 223.3 minutes (3 h 43 min), 30.7 minutes less
than r22's 254.0, most of it in detailed routing (121.9 against 144.4 min;
iterations 0 and 1 took 36.9 and 51.9 min against r22's 44.8 and 56.7, on
the same 14 threads, runs/r23/route_progress.txt). The router's peak of
45.4 GiB (its own figure 46.4 GB) is again the run's peak and the only one
over 40 GB.

Sign-off
--------

The whole ``signoff run signoff/fossano_onu.toml --record -j 12`` took 54.0
minutes on the final database, GDS and netlist, alone on the machine
(runs/r23/signoff.txt for its lines, runs/signoff_r23.csv for every check and
figure, runs/signoff.csv for the recorded figures). With it the run took
4 h 37 min from an empty build folder to the verdict.

Verdict: SIGNOFF FAIL, 27 checks pass and one fails (electrical), 6 do not
apply (frozen, antenna, rebuilt, levels, faults, record). The three checks
that failed in r22 pass:

.. list-table::
   :header-rows: 1

   * - Check
     - r22
     - r23
   * - drc
     - fail: 3 V7.M7.EN.1 in 118 of 589 windows
     - pass: none in 118 of 589 windows (45,774 markers in 17 rules that
       stock blocks also break, not judged)
   * - clocks
     - fail: 27 flop clock pins over 60 ps at TT (79.1 ps)
     - pass, 28 of 28 items (figure clock_slew_ps 26.9)
   * - slack
     - fail: func setup at SS -0.048 ps
     - pass, 42 of 42: setup +7.5 / +169.9 / +250.3 ps at SS / TT / FF
       (shift +5.19 ns at SS); hold +20.9 / +12.1 / +4.6 ps, both modes
   * - electrical
     - pass
     - **fail**: slew at SS 326.7 ps against 320 ps at scan_out_10_buffer/Y,
       in func and shift; the only pin over
   * - ir
     - 1.00% (7.01 mV)
     - 0.92% (6.44 mV)
   * - power
     - 159.9 mW at TT
     - 160.1 mW at TT, 110.7 mW of it in the macros
   * - routing, lvs, rtl, gatesim, mutants, goals
     - pass
     - pass (gatesim 22 of 22); 128,714 placed cells, utilization 55.9%

The electrical miss
-------------------

scan_out_10_buffer is the BUFx3 that the scan stage put between the last flop
of chain 10 (u_ds_mac.u_frame.u_crc32.frame_crc[0]_reg, in the downstream
CRC at the east end of the core) and the scan_out[10] pin on the north edge
at x = 14.7 um. The buffer stands at (261.7, 170.4) um beside the flop, so the
whole 265 um to the port is its output wire: 58.6 fF with the port's 4 fF,
326.7 ps of slew at SS and 558.8 ps at the pin. On the ECO's own parasitics
of the routed database the pin already read 326.6 ps. The ECO's repair_design
(slew margin 10%, so a target of 288 ps) found 16 slew violations and
repaired 11 nets with 8 resized cells and 12 buffers, scan_out_12 and
scan_out_11 among them, but left this net unchanged; why it passed over this
one is not yet known. r22 passed this check.

Two fixes are open, not yet written: the scan stage could end each chain near
its port (or place the port buffer at the port, so that the long wire is on
the buffer's input), and the ECO could size or buffer every port driver that
is over the margin on its own parasitics, as it sizes clock drivers. The item
is listed in signoff/pending (fossano_onu:electrical).

The grid on r23's GDS
---------------------

The same count as on r22 (V7 cuts without 11 nm of M7 in either direction,
KLayout over every cut of the die) gives 0 of 7,590 cuts on r23's final GDS,
against 334 on r22's. The count is a diagnosis run by hand, not a check of the
project; sign-off's drc check is the judgement, and it passed on its sample
of 118 of the 589 windows.

Own checks on the final views
-----------------------------

``make signoff`` ran them after the sign-off run, on r23's final database with
the parasitics that sign-off extracted:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scripts/report_clocks.py, SS (runs/r23/clocks_SS.txt)
     - pass: clk_core insertion 329.0 to 341.2 ps by region, skew 47.4 ps;
       gates 1.4 ps apart; worst enable setup slack 256.5 ps (dsmac);
       clk_rx, clk_tx, clk_reg 106.9, 162.9, 99.0 ps
   * - scripts/report_clocks.py, TT (runs/r23/clocks_TT.txt)
     - pass: insertion 263.6 to 270.8 ps, skew 38.5 ps; flop clock pins at
       most 26.9 ps, macro clock pins at most 44.0 ps
   * - scripts/report_clocks.py, FF (runs/r23/clocks_FF.txt)
     - pass: insertion 227.7 to 242.1 ps, skew 43.7 ps
   * - scripts/report_vt.py (runs/r23/vt.txt)
     - pass: SLVT 2.21% of 128,714 logic cells
   * - scripts/check_floorplan.py
     - pass: 24 items
   * - scripts/check_scan.py
     - pass: 16 chains, 18,579 flops, 1,407 shift cycles (229 s)
   * - scripts/check_xprop.py
     - pass: 2,821 core cycles with known outputs, 15 accesses after resets
   * - scripts/check_latency.py
     - pass: bypass 8 cycles, FEC 280 cycles, grant to transmit crossing 6
       cycles on every burst

Then ``make views`` wrote the views for the top from the final database and
sign-off's parasitics, each Liberty view in a session of its own corner
(2.1 to 2.7 min each), and checked them: the LEF's pins, supply pins and
obstructions pass (check_views_lef), the netlist view is the one that sign-off's
LVS compared (check_views_netlist), and the Liberty models at SS and FF lie
within 45 ps of flat port slacks on the final database (compare_views_timing;
worst +35.8 ps at uni_us_valid's setup at SS, the model optimistic). The
make's own exit status is 1, from the sign-off verdict and from
scripts/stage_times.py, which fails the run on the router's 45.4 GiB.

Next
----

1. The electrical miss. repair_design, run alone on r23's routed database
   with the ECO's settings, again found 16 slew violations, repaired 11 nets
   and left scan_out_10_buffer/Y at 326.6 ps; why it passes over that net is
   not known. flow/eco.tcl now sizes every buffer that drives an output port
   and stands over 90% of the Liberty's 320 ps limit up through the larger
   sizes of its kind. Tried the same way on r23's routed database (repair_design
   and this step only, in a probe session): scan_out_10_buffer went from BUFx3
   at 326.6 ps to BUFx4, scan_out_15_buffer from BUFx2 at 298.7 ps to BUFx4,
   and no pin was left over its limit on those parasitics. Not yet run as the
   ECO stage of a whole run, nor judged by sign-off. Keeping the long wire off
   the port buffer's output (a chain that ends near its port, or the buffer
   placed at the port) stays the better fix at the scan stage.
2. The router's memory (45.4 GiB against 40 GB): the grid's M1 rails and M2
   followpins are the largest share that a probe could still remove
   (runs/router_memory.rst).
3. With 1 fixed, a whole ``make signoff`` again from an empty build folder,
   which on this machine now takes about 4 h 40 min.
