clk_core clock trunk
====================

clk_core reaches about 17,300 flops and 20 macro clock pins from one port in the
middle of the north edge. We build the top of its network by script
(flow/trunk.tcl and flow/cts.tcl) and leave only the leaves to the tree
builder, so that the four regional gates sit together at the root and every
region reaches its far corner through the same number of strong buffers on the
upper layers.

Structure
---------

The network has five parts, from the port down:

1. The root. A BUFx24 stands 4 um inside the core below the clk_core pin. Its
   net goes to the four regional gates and to the head of the ungated branch,
   which stand on a 6 um circle around it, so every gate clock pin sees the
   same short wire.
2. The gates. u_clk_rst.u_gate_{fec,bqm,dsmac,usfr}.u_icg become SLVT ICGx5
   cells in the layout, because each one drives several trunks. The ungated
   branch starts at a BUFx12f. Each gate's enable flop stands beside the gate
   but is clocked from the ungated tree.
3. The trunks. Each branch is cut into groups of about 700 sinks by k-means on
   the sink positions. k-means does not balance the sizes, so a group of more
   than 1,050 sinks is cut in two again (runs/r28.rst). Every group gets a
   trunk that runs from the branch head across the north band and then down
   to the middle of the group. All trunks have the same depth, which the
   longest one sets at one BUFx24 stage for every 140 um or part of it: a
   BUFx24 beside the head, the others evenly spaced along the trunk, and then
   the taps. On r33 the longest trunk is 275.4 um, so every trunk has three
   BUFx24 stages. The trunk nets are routed on M4 to M7 with double spacing
   on M5 to M7.
4. The taps. Each group is cut again into parts of about 350 sinks, and each
   part gets a BUFx16f tap at its own middle, driven by the group's last
   stage. A tap net is the root of one leaf tree.
5. The leaf trees. clock_tree_synthesis builds a tree on every tap net and
   nothing above them. After the trees, the stage routes the design
   globally, and the taps are balanced on global-route parasitics: the
   script puts BUFx4 delay cells after the early taps until their mean flop
   arrival is within 10 ps of a target 6 ps under the latest tap, because
   the taps that take delay cells come out later after routing than the
   estimate, and the latest tap, which takes none, slightly earlier. A tap that also drives macro
   clock pins takes no more delay cells than keep its latest sink (flop or
   macro clock pin) at or under 340 ps on those parasitics, and where one delay cell already took it past
   that, the cell takes the next size (BUFx8, then BUFx12f) and is measured
   again. A delay cell drives all of its tap's loads, and the flops of such a
   tap spread over the bank rows: on r32 three cells in front of bqm_4_tap0
   put its latest flop at 358.6 ps at SS on sign-off's parasitics, the only
   insertion miss of that run (runs/r32.rst), and on r33's first tree one
   BUFx4 in front of bqm_6_tap0 gave 37.1 ps where the others gave about 25.

clk_rx, clk_tx and clk_reg get plain trees from their ports.

The root, the gates, the trunk stages, the taps, the delay cells and the tree
buffers are SLVT cells. The flow names these masters itself and keeps SLVT out
of the resizer's reach, so the share stays near 2% of the logic cells. At SS
they take about 60 ps off clk_core's insertion (runs/clock_slvt.rst). Run r17
was built before this change, with LVT clock cells. Of the clk_core flops,
88.1% sit behind the four gates (the target is at least 70%).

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

Insertion budget
----------------

The budget below is for the latest sink at SS, which sits below a tap at the
far end of the longest trunk (about 270 um from the head in the south-east or
south-west corner). Nearer taps are brought up to it by the balance, so the
budget sets the insertion of every region.

.. list-table::
   :header-rows: 1

   * - Segment
     - r15 routed (ps)
     - Plan (ps)
   * - port and root buffer, to the gate clock pins
     - 39
     - 39
   * - gate (ICGx5) and its net to the first stages
     - 36 to 47
     - 42
   * - stage 1 (BUFx24) and up to 140 um of trunk
     - 35 to 70
     - 50
   * - stage 2 (BUFx24) and up to 140 um of trunk to the taps
     - 26 to 66
     - 50
   * - tap (BUFx16f) and its net to the tree root
     - 25 to 38
     - 27
   * - tree root buffer (BUFx12f)
     - 29 to 38
     - 32
   * - one tree level (BUFx12f)
     - 29 to 35
     - 32
   * - leaf buffer (BUFx8) and its net to the flops
     - 30 to 47
     - 38
   * - balance margin
     -
     - 10
   * - total
     - 388 to 418
     - 320

The r15 column has no line for the balance buffers (up to 127 ps) or for the
third and fourth tree levels, which the plan removes.

The skew budget is about 60 ps. The taps end within 10 ps of the target, and a
rounded buffer can overshoot by a few ps more, so the tap means spread by about
15 ps. Inside one tree of about 350 sinks we allow 30 ps from the earliest to
the latest leaf. The last 15 ps cover what detailed routing changes against
the global route on which the balance is measured. This leaves 20 ps of the
80 ps target, and 30 ps of the 350 ps insertion target, for routing.

Choices
-------

Balance on global-route parasitics. After the trees, the stage routes the
whole design globally, measures the taps on global-route parasitics and puts
the delay cells in with the router in incremental mode. The setup and hold
repair of the stage stays on placement parasitics, because repair_timing
stops on EST-0104 (inconsistent parasitics state) once the balance has added
buffers under the incremental router; the grt stage repairs again on its own
route. The global route costs about two minutes.

Smaller taps on a fanned trunk. Groups of 350 sinks would need twice as many
trunks, and a gate driving 16 BUFx24 inputs would be slow. So the trunk
groups stay at about 700 sinks, and only the last stage is split into taps,
two or three per group. A tree of 350 sinks in a part 40 um across needs a
root, one level and the leaves.

Banks. The tree builder groups up to four macro pins within 84 um under one
leaf buffer, which is how r15 came to 173 ps of slew at TT on bank clock pins.
Asking it for clusters of one pin stops it on the trunk's dont_touch nets
(ODB-0372 at a tap input). A BUFx8 put in by the script beside every macro
clock pin more than 20 um from its leaf buffer made those banks one buffer
later than the flops around them, which the balance does not see, and setup
before the repair went from -73 to -116 ps. So the banks keep the tree
builder's clusters for now, and their slew stays open.

Register trees under taps with macros. Where a tap reaches a macro clock pin
as well as flops, the tree builder gives the flops a tree of their own behind
a buffer whose only load is that tree's root buffer. Five taps of r26 had
one. The extra level cost about 17 ps, and one of these taps, bqm_1_tap3,
came out 13.9 ps later than any other tap on global-route parasitics, so it
set the balance target for every tap of clk_core (349.1 ps, against 335.2 ps
for the next tap). The tree stage now removes that buffer and lets the tap
drive the register tree's root itself. On r26's trees this took bqm_1_tap3
14.4 ps earlier on placement estimates, and the balance target fell to
334.6 ps (flow/cts.tcl).

Late leaves. After routing, the ECO reads each flop clock pin's arrival at SS
on the routed parasitics. A leaf buffer whose latest flop arrives after
340 ps, 10 ps under the target, takes the next larger size, in up to two
rounds (flow/eco.tcl). On r26 no flop arrived that late (latest 333.6 ps), so
the step changed nothing.

Stage count. One BUFx24 stage for every 140 um of the longest trunk keeps
every leg at 140 um or less. A single BUFx24 on 270 um of trunk would give a
slew of well over 60 ps at the far end. Every trunk keeps the same depth,
also the short ones, so that the corners scale the near and far taps alike.

Wire width. The kit's deck refuses even multiples of the minimum width on M5
to M7 (M5.W.3 to M7.W.3), so the trunk keeps each layer's own width. Global
route parasitics price a wire by its layer's minimum width alone, so a wider
M6 leg would also be faster once routed than where the balance measured it,
which is the error that the balance is meant to remove. Double spacing stays,
since it only lowers the coupling on long legs.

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
the same run, which failed on hold (runs/r29.rst).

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

The picture shows the routed trunk over the floorplan, drawn by
``make trunk-image`` (flow/trunk_image.tcl) from r33's final database: the
root net in light green, then one colour a branch, fec in yellow, bqm in cyan,
dsmac in magenta, usfr in red and the ungated branch in dark green. Each
branch leaves the root in the middle of the north edge, runs along the north
band and turns down to its groups, and the short ends are the tap nets.

.. image:: ../runs/fossano_onu_trunk.png
   :width: 800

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
