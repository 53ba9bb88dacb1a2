clk_core trunk: measurements of earlier runs
============================================

The clock trunk of doc/clock_trunk.rst as it was measured on runs r15 to r33,
each under the flow of its own run. The figures of the current run are in
doc/clock_trunk.rst. A run's picture and reports lie under runs/ beside its
record.

Where the delay went in r15
---------------------------

The routed r15 after its ECO, timed at SS on the sign-off SPEF, reads 388 to
418 ps of insertion by region and 93 ps of skew across clk_core. A typical late
path, to a bqm flop below the tap ``clk_core_bqm_5_stage3``, is:

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival (ps)
   * - root buffer input
     - 6.3
   * - gate clock pin
     - 39.1
   * - trunk stage 1 input
     - 80.2
   * - trunk stage 2 input
     - 116.9
   * - trunk stage 3 input
     - 145.9
   * - after two balance buffers
     - about 222
   * - register and macro split of the tree
     - 253.7
   * - tree root buffer
     - 282.7
   * - two tree levels and the leaf buffer
     - 311.7, 343.2, 371.6
   * - flop clock pin (slew 66 ps)
     - 418.1

Three things stand out. First, the balance buffers: the taps were balanced on
placement parasitics that price every clock wire as M5 at its minimum width,
so the long trunks looked slow and set a high target. The near taps took up to
five BUFx4 cells (127 ps) to meet it. Once routed, the long trunks came out
faster than the estimate, and the near taps ended up late instead. Second, the
trees below taps of 700 to 1,000 sinks are four or five buffers deep, which is
120 to 200 ps after the tap. Third, one leaf buffer drives up to four banks
over 80 um, so the bank clock pins see up to 183 ps of slew at SS and arrive
anywhere from 280 to 483 ps.

The trunk itself is not the problem. A BUFx24 stage with up to 140 um of
routed trunk takes 26 to 70 ps, and the gate with its net to the first stages
36 to 47 ps.

Measured after global routing
-----------------------------

The first build of this plan, with a BUFx8 beside five bank clock pins, was
timed at SS on global-route parasitics
(scripts/report_clocks.py with a SPEF written from the global route). The gate
arrivals lie within 0.6 ps, 88.1% of the clk_core flops are gated, and the
skew is 55 ps, but the insertion is 396 to 417 ps by region:

.. list-table::
   :header-rows: 1

   * - Region
     - Insertion (ps)
     - Skew (ps)
   * - ungated
     - 396.4
     - 21.1
   * - fec
     - 399.6
     - 33.2
   * - bqm
     - 416.9
     - 55.1
   * - dsmac
     - 403.0
     - 29.8
   * - usfr
     - 408.9
     - 42.4

The budget holds from the port to the first stage (about 85 ps against 81)
and below the taps (about 137 ps for the tap and three tree buffers against
129).
The trunk does not. A far group's two legs of 130 to 150 um take 70 to 96 ps
each on global-route parasitics, with slews of 100 to 147 ps, against 50 ps in
the budget, so the far taps are reached at 240 to 252 ps instead of 181 ps.
The router picks the trunk's layers among M4 to M7 like those of any clock
net, and nothing in the flow holds the long legs to M6 and M7. More stages do
not help, since a BUFx24 costs 25 to 30 ps of its own, and four levels raised
the target by 10 ps. A trunk that meets 320 ps at SS needs less resistance on
its long legs, for example pre-routed M6 and M7 wires.

At TT the same database reads 302 to 324 ps of insertion and 55 ps of skew,
within the targets.

Measured on the routed r17
--------------------------

Run r17 built this trunk with LVT cells from a clean build and routed it
(runs/r17.rst). On the router's wires, extracted with the kit's OpenRCX rules,
scripts/report_clocks.py reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion by region (ps)
     - Skew (ps)
     - Gate arrivals spread (ps)
   * - SS
     - 392.8 (fec) to 405.2 (dsmac)
     - 64.1
     - 1.9
   * - TT
     - 300.6 to 307.8
     - 40.9
     - 1.9
   * - FF
     - 248.0 to 257.7
     - 33.8
     - 2.0

Skew meets the target at every corner, and TT and FF meet the insertion
target. SS misses it by 43 to 55 ps. The arrival at each tap is listed in
runs/r17/clocks_route_SS.txt (and at TT and FF). The SLVT clock cells, which
took about 62 ps off at SS when swapped into r15, have not yet been built into
a run. These figures are not from sign-off's parasitics, which r17 has not
reached.

Measured on the routed r18
--------------------------

Run r18 is the first with the SLVT clock cells (runs/r18.rst). On its final
database after the ECO, with the parasitics that sign-off extracted for each
corner, scripts/report_clocks.py reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion by region (ps)
     - Skew (ps)
     - Gate arrivals spread (ps)
     - Worst enable setup slack (ps)
   * - SS
     - 318.5 (fec) to 339.5 (bqm)
     - 56.2
     - 1.9
     - 368.8 (usfr)
   * - TT
     - 254.7 to 267.8
     - 40.6
     - 2.0
     - 517.0
   * - FF
     - 221.8 to 239.6
     - 47.5
     - 2.1
     - 597.7

Every clock meets the insertion and skew targets at every corner, with 10.5 ps
of insertion and 23.8 ps of skew to spare at SS. The gates' clock pins arrive
34.3 to 36.2 ps after the port at SS. The arrival at each tap is listed in
runs/r18/clocks_route_SS.txt (and at TT and FF), and sign-off's own clocks
check passed on the same views. clk_rx, clk_tx and clk_reg reach 107.0,
133.5 and 83.1 ps at SS.

Measured on the routed r22
--------------------------

Run r22 (runs/r22.rst) is the first whole run with the register-name
synthesis and a buffer of its own at each macro clock pin. On its final
database after the ECO, with the parasitics that sign-off extracted for each
corner, scripts/report_clocks.py reads (runs/r22/clocks_SS.txt, TT and FF):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion by region (ps)
     - Skew (ps)
     - Gate clock pin arrivals (ps)
     - Worst enable setup slack (ps)
   * - SS
     - 328.4 (fec) to 352.7 (bqm)
     - 64.6
     - 35.1 to 35.7
     - 246.7 (dsmac)
   * - TT
     - 261.8 to 278.6
     - 49.3
     - 26.5 to 27.1
     - 439.8 (dsmac)
   * - FF
     - 224.3 to 240.9
     - 44.7
     - 22.3 to 23.0
     - 547.1 (dsmac)

Region bqm misses the 350 ps insertion target at SS by 2.7 ps, and 27 of its
flops miss the 60 ps clock pin slew at TT (at most 79.1 ps), both on three
leaf nets of tap bqm_4 whose buffers stand 40 to 76 um from their far sinks.
Every other region has 15.7 ps or more of insertion to spare at SS, and skew
stays within its target at every corner. The macro clock pins, each on its own
buffer, reach at most 43.0 ps at TT. The gated share is 88.0%. clk_rx, clk_tx
and clk_reg reach 107.7, 189.4 and 80.6 ps at SS.

Measured on the routed r23
--------------------------

Run r23 (runs/r23.rst) adds one step to the tree stage: a leaf whose flops
lie more than 30 um from its buffer has the buffer moved to the middle of its
flops, and each further group of flops gets a copy of the buffer on the same
input net (flow/trunk.tcl, split_far_leaves; 15 leaves in r23, listed in
runs/r23/clock_leaves.txt). The taps were balanced to 340.9 ps on
global-route parasitics (r22: 334.2 ps). On r23's final database after the
ECO, with the parasitics that sign-off extracted for each corner,
scripts/report_clocks.py reads (runs/r23/clocks_SS.txt, TT and FF):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion by region (ps)
     - Skew (ps)
     - Gate arrival spread (ps)
     - Worst enable setup slack (ps)
     - Worst flop / macro clock pin slew (ps)
   * - SS
     - 329.0 (fec) to 341.2 (bqm)
     - 47.4
     - 1.4
     - 256.5 (dsmac)
     - 30.0 / 61.3
   * - TT
     - 263.6 (usfr) to 270.8 (bqm)
     - 38.5
     - 1.4
     - 444.2 (dsmac)
     - 26.9 / 44.0
   * - FF
     - 227.7 (dsmac) to 242.1 (bqm)
     - 43.7
     - 1.5
     - 547.7 (dsmac)
     - 26.5 / 37.9

Every region meets the 350 ps insertion target at SS with 8.8 ps or more to
spare, and skew fell from 64.6 to 47.4 ps at SS, since the latest flops of
r22 (those on the long leaves of tap bqm_4) now stand beside their buffers.
The clock pin slew target (60 ps at TT) holds on every flop and macro clock
pin; the slew figures at SS and FF are shown for reading only. The gated
share is 88.0%. clk_rx, clk_tx and clk_reg reach 106.9, 162.9 and 99.0 ps at
SS.

Measured on the routed r26
--------------------------

Run r26 (runs/r26.rst) is the first with the register trees under taps with
macros driven by the tap itself. Its taps were balanced to 334.6 ps on
global-route parasitics (runs/r26/clock_balance.txt; 349.1 ps on the same
run's first tree, which still had the extra level). On r26's final database
after the ECO, with the parasitics that sign-off extracted for each corner,
scripts/report_clocks.py reads (runs/r26/clocks_SS.txt, TT and FF):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion by region (ps)
     - Skew (ps)
     - Gate clock pin arrivals (ps)
     - Worst enable setup slack (ps)
     - Worst flop / macro clock pin slew (ps)
   * - SS
     - 329.1 (dsmac) to 333.7 (bqm)
     - 44.4
     - 35.1 to 36.6
     - 327.7 (dsmac)
     - 28.1 / 60.4
   * - TT
     - 257.4 (dsmac) to 264.1 (fec)
     - 39.8
     - 26.4 to 28.0
     - 495.0 (dsmac)
     - 24.9 / 43.3
   * - FF
     - 224.6 (dsmac) to 232.7 (usfr)
     - 42.4
     - 22.1 to 23.5
     - 587.9 (dsmac)
     - 24.4 / 34.5

Every region meets the 350 ps insertion target at SS with 16.3 ps or more to
spare (r25: region bqm at 356.0 ps), and skew meets the 80 ps target at every
corner. The clock pin slew target (60 ps at TT) holds on every flop and macro
clock pin; the SS and FF slews are shown for reading only. The gated share is
88.0%. clk_rx, clk_tx and clk_reg reach 107.6, 164.9 and 89.6 ps at SS.
Sign-off's own clocks check passed in the same run.

Measured on the routed r29
--------------------------

Run r29 (runs/r29.rst) is the first with the oversized trunk groups cut in
two (runs/r28.rst). Its taps were balanced to 335.0 ps on global-route
parasitics (runs/r29/clock_balance.txt). 
On r29's final database after the ECO, with the parasitics that sign-off
extracted for each corner, scripts/report_clocks.py reads
(runs/r29/clocks_SS.txt, TT and FF, which list every gate and every tap):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion by region (ps)
     - Skew (ps)
     - Gate clock pin arrivals (ps)
     - Worst enable setup slack (ps)
     - Worst flop / macro clock pin slew (ps)
   * - SS
     - 321.3 (fec) to 338.7 (bqm)
     - 54.8
     - 35.2 to 36.1
     - 321.4 (usfr)
     - 27.1 / 59.9
   * - TT
     - 255.0 (fec) to 268.8 (bqm)
     - 44.5
     - 26.6 to 27.5
     - 487.7 (usfr)
     - 22.4 / 46.2
   * - FF
     - 220.6 (fec) to 233.2 (bqm)
     - 42.3
     - 22.3 to 23.4
     - 580.1 (usfr)
     - 20.8 / 44.1

The taps by region at SS, with the arrival at each tap net's driver (the tap
or its last delay buffer) and the mean arrival of the tap's flops:

.. list-table::
   :header-rows: 1

   * - Region
     - Taps
     - Arrival at the tap driver (ps)
     - Mean flop arrival (ps)
   * - ungated
     - 8
     - 231.9 to 248.9
     - 312.7 to 326.0
   * - fec
     - 9
     - 228.5 to 250.1
     - 292.9 to 313.6
   * - bqm
     - 15
     - 219.8 to 280.1
     - 299.0 to 325.7
   * - dsmac
     - 13
     - 236.1 to 270.4
     - 314.4 to 327.6
   * - usfr
     - 19
     - 214.8 to 271.6
     - 298.8 to 326.5

Every region meets the 350 ps insertion target at SS with 11.3 ps or more to
spare, and skew meets the 80 ps target at every corner. The latest flops of
bqm sit under the register tree of tap bqm_7_tap0, which also drives macro
clock pins; the ECO's late-leaf step tried the next size for their two leaf
buffers, found the flops later (346.9 to 351.4 ps on its own parasitics) and
took both back. The clock pin slew target (60 ps at TT) holds on every flop
and macro clock pin. The gated share is 88.0%. clk_rx, clk_tx and clk_reg
reach 106.3, 200.8 and 96.3 ps at SS. Sign-off's own clocks check passed in
Measured on the routed r33
--------------------------

Run r33 (runs/r33.rst) is the first with the latest-flop ceiling for taps
with macros and the release run. Its taps were balanced to 332.5 ps on
global-route parasitics (runs/r33/clock_balance.txt): the ceiling held
bqm_7_tap0 to two delay cells where its mean asked three, and the delay cell
of bqm_6_tap0 became a BUFx8 after a BUFx4 had taken that tap's latest flop to
347.1 ps. In the ECO, the latest flop clock pin read 339.0 ps at SS on the
flow's own extraction, under the 340 ps of the late-leaf step, so no leaf
buffer was resized (runs/r33/eco.txt).

On r33's final database after the ECO and the hold round, with the parasitics
that sign-off extracted for each corner, scripts/report_clocks.py reads
(runs/r33/clocks_SS.txt, TT and FF, which list every gate and every tap):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion by gated region (ps)
     - Ungated (ps)
     - Skew (ps)
     - Gate clock pin arrivals (ps)
     - Worst enable setup slack (ps)
     - Worst flop / macro clock pin slew (ps)
   * - SS
     - 327.1 (bqm) to 336.8 (dsmac)
     - 339.0
     - 57.0
     - 34.8 to 36.5
     - 327.7 (bqm)
     - 25.6 / 60.7
   * - TT
     - 255.6 (bqm) to 268.6 (usfr)
     - 275.9
     - 50.8
     - 26.2 to 27.9
     - 496.0 (bqm)
     - 20.7 / 45.2
   * - FF
     - 224.9 (bqm) to 233.2 (usfr)
     - 243.9
     - 52.4
     - 21.9 to 23.7
     - 589.7 (bqm)
     - 18.9 / 43.0

The taps by region at SS, with the arrival at each tap net's driver (the tap
or its last delay cell) and the mean arrival of the tap's flops:

.. list-table::
   :header-rows: 1

   * - Region
     - Taps
     - Arrival at the tap driver (ps)
     - Mean flop arrival (ps)
   * - ungated
     - 8
     - 242.6 to 249.4
     - 313.2 to 330.1
   * - fec
     - 10
     - 220.4 to 255.3
     - 287.0 to 327.3
   * - bqm
     - 15
     - 218.5 to 279.7
     - 295.3 to 324.8
   * - dsmac
     - 13
     - 232.0 to 265.0
     - 303.4 to 330.6
   * - usfr
     - 21
     - 220.2 to 276.2
     - 291.3 to 322.5

Every region meets the 350 ps insertion target at every corner, with 11.0 ps
to spare at SS, where the ungated branch is the latest (339.0 ps); region bqm,
which missed on r32 at 358.6 ps, is now the earliest gated region (327.1 ps).
Skew meets the 80 ps target at every corner (57.0 ps at SS), and the four gate
clock pins lie within 1.7 ps of each other at SS against 25 ps. The clock pin
slew target (60 ps at TT) holds on every flop and macro clock pin; the 60.7 ps
on a macro clock pin at SS is shown for reading only. The gated share is
88.0% (15,359 of 17,453 clk_core flops). clk_rx, clk_tx and clk_reg reach
106.1, 198.9 and 86.4 ps at SS. Sign-off's own clocks check passed in the same
run.
