clk_core clock trunk
====================

clk_core reaches about 18,600 flops and 20 macro clock pins from one port in
the middle of the north edge. We build the top of its network by script
(flow/trunk.tcl and flow/cts.tcl) and leave only the leaves to the tree
builder, so that the four regional gates sit together at the root and every
region reaches its far corner through the same number of strong buffers on the
upper layers. The routed database then gets three clock steps of its own in the
ECO stage (flow/eco.tcl).

Structure
---------

The network has six parts, from the port down:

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
   than 1,050 sinks is cut in two again. Every group gets a trunk that runs
   from the branch head across the north band and then down to the middle of
   the group. All trunks have the same depth, which the longest one sets at
   one BUFx24 stage for every 140 um or part of it: a BUFx24 beside the head,
   the others evenly spaced along the trunk, and then the taps. The longest
   trunk of the current layout is 269.7 um (bqm group 3), so every trunk has
   two BUFx24 stages ahead of its taps. The trunk nets are routed on M4 to M7
   with double spacing on M5 to M7.
4. The taps. Each group is cut again into parts of about 350 sinks, and each
   part gets a BUFx16f tap at its own middle, driven by the group's last
   stage. A tap net is the root of one leaf tree.
5. The leaf trees. clock_tree_synthesis builds a tree on every tap net and
   nothing above them. Where a tap reaches macro clock pins as well as flops,
   the flops get a register tree of their own, whose root the tap drives
   directly. A leaf whose flops lie more than 30 um from its buffer has the
   buffer moved to the middle of its flops, and each further group of flops
   gets a copy of the buffer on the same input net. After the trees, the
   stage routes the design globally, and the taps are balanced on
   global-route parasitics: the script puts BUFx4 delay cells after the early
   taps until their mean flop arrival is within 10 ps of a target 6 ps under
   the latest tap. A tap that also drives macro clock pins takes no more delay
   cells than keep its latest sink (flop or macro clock pin) at or under
   340 ps on those parasitics, and where one delay cell already took it past
   that, the cell takes the next size (BUFx8, then BUFx12f) and is measured
   again.
6. The ECO's clock steps, on the routed parasitics at SS (flow/eco.tcl). Each
   macro clock pin over 55 ps of slew at TT gets a BUFx12f of its own beside
   the pin. Each leaf buffer whose latest flop arrives after 340 ps takes the
   next larger size, and is set back where that made its flops later. Each
   tap whose earliest flop stands more than 60 ps under the latest clock pin
   of clk_core gets a chain of BUFx4 delay cells in front of the loads of its
   fan-out net that reach flops and no macro clock pin, one cell at a time,
   until the earliest flop reaches that goal or the next cell would take the
   tap's latest flop within 5 ps of the latest clock pin. The macro clock
   pins of such a tap keep their arrival.

clk_rx, clk_tx and clk_reg get plain trees from their ports.

The root, the gates, the trunk stages, the taps, the delay cells and the tree
buffers are SLVT cells. The flow names these masters itself and keeps SLVT out
of the resizer's reach, so the share stays near 2% of the logic cells. At SS
they take about 60 ps off clk_core's insertion (runs/clock_slvt.rst).

Insertion budget
----------------

The budget below is for the latest sink at SS below a tap at the far end of
the longest trunk (about 270 um from the head, in the south-west corner).
Nearer taps are brought up to it by the balance, so the budget sets the
insertion of every region. The r39 column follows the latest flop of
bqm_3_tap0, at the end of the longest trunk, on r39's final database with
sign-off's SS parasitics.

.. list-table::
   :header-rows: 1

   * - Segment
     - Plan (ps)
     - r39 routed (ps)
   * - port and root buffer, to the gate clock pins
     - 39
     - 35.3
   * - gate (ICGx5) and its net to the first stages
     - 42
     - 40.6
   * - stage 1 (BUFx24) and up to 140 um of trunk
     - 50
     - 63.4
   * - stage 2 (BUFx24) and up to 140 um of trunk to the taps
     - 50
     - 82.4
   * - tap (BUFx16f) and its net to the tree root
     - 27
     - 31.0
   * - tree root buffer (BUFx12f)
     - 32
     - 22.4
   * - one tree level (BUFx12f)
     - 32
     - 24.2
   * - leaf buffer (BUFx8) and its net to the flops
     - 38
     - 27.0
   * - balance margin
     - 10
     -
   * - total
     - 320
     - 326.3

The two trunk legs take 25 ps more than the plan and the tree 28 ps less. The
latest sink of clk_core (339.3 ps) lies below a near tap of the ungated
branch, which the balance brought up to its target with five BUFx4 delay
cells.

The skew budget is about 60 ps. The taps end within 10 ps of the target, and a
rounded buffer can overshoot by a few ps more, so the tap means spread by about
15 ps. Inside one tree of about 350 sinks we allow 30 ps from the earliest to
the latest leaf. The last 15 ps cover what detailed routing changes against
the global route on which the balance is measured. This leaves 20 ps of the
80 ps target, and 30 ps of the 350 ps insertion target, for routing.

Choices
-------

Balance on global-route parasitics. Placement estimates price every clock wire
as M5 at its minimum width, so long trunks look slower there than they are
once routed, and a balance on them delays the near taps too much. After the
trees, the stage routes the whole design globally, measures the taps on
global-route parasitics and puts the delay cells in with the router in
incremental mode. The setup and hold repair of the stage stays on placement
parasitics, because repair_timing stops on EST-0104 (inconsistent parasitics
state) once the balance has added buffers under the incremental router; the
grt stage repairs again on its own route. The global route costs about two
minutes.

Smaller taps on a fanned trunk. Groups of 350 sinks would need twice as many
trunks, and a gate driving 16 BUFx24 inputs would be slow. So the trunk
groups stay at about 700 sinks, and only the last stage is split into taps,
two or three per group. A tree of 350 sinks in a part 40 um across needs a
root, one level and the leaves.

Banks. The tree builder groups up to four macro clock pins within 84 um under
one leaf buffer, whose slew at those pins passes the 60 ps target at TT.
Asking it for clusters of one pin stops it on the trunk's dont_touch nets
(ODB-0372 at a tap input), and buffers put in before routing make the banks
later than the flops around them where the balance does not see it. So the
tree keeps the builder's clusters, and the ECO gives each macro clock pin
over 55 ps at TT on the routed wires a buffer of its own beside the pin, with
the long wire on the buffer's input (runs/macro_clock_slew.rst).

Register trees under taps with macros. Where a tap reaches a macro clock pin
as well as flops, the tree builder gives the flops a tree of their own behind
a buffer whose only load is that tree's root buffer. That level costs about
17 ps and made such a tap the latest of clk_core, which raised the balance
target of every tap, so the tree stage removes the buffer and lets the tap
drive the register tree's root itself (flow/cts.tcl).

The ceiling for taps with macros. A delay cell in front of such a tap drives
its macro clock pins too, and the bank clock pins spread over the bank rows
and come out later after routing than on the global route. Without a ceiling,
three delay cells put a tap's latest flop past the insertion target
(runs/r32.rst); with it, a tap whose bank pins read high on the global route
takes fewer cells than its flops ask for. On the current layout the bank pins
of bqm_7_tap0 read 360.5 ps on the global route and under 300 ps on
sign-off's parasitics, so the tap took none of the three cells its flops
asked for.

Early register trees. The routed parasitics come only after the tree stage,
so the ECO measures every tap again on them and delays the flops of a tap
that is still early, behind its macro clock pins, which keep their arrival.
A cell is added at a time and the tap timed again, since a BUFx4 in front of
a register tree's root gives 21 to 23 ps at SS where one in front of a whole
tap gives 25 to 37 ps. The goal of 60 ps under the latest clock pin leaves
20 ps of the 80 ps target for what the final extraction and the other
corners change. The chain stands beside the fan-out net's driver, so its own
nets, which have no routed parasitics in the ECO session, are a few microns
long.

Late leaves. After routing, the ECO reads each flop clock pin's arrival at SS
on the routed parasitics. A leaf buffer whose latest flop arrives after
340 ps, 10 ps under the target, takes the next larger size, in up to two
rounds. A larger buffer loads its own driver more, so every new size is timed
again, and one that made its own flops later is set back.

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

Measured on the routed r39
--------------------------

Run r39 (runs/r39.rst) is the current layout: r38's database through
detailed routing, with the ECO stage and everything after it run again with
the early register trees step. Its taps were balanced to 340.4 ps on
global-route parasitics (runs/r39/clock_balance.txt). In the ECO the latest
clock pin read 339.1 ps at SS, so no leaf buffer was resized, and one tap was
early: the 89 flops of bqm_7_tap0 read 232.6 to 277.6 ps, and two BUFx4
delay cells in front of its register tree brought them to 277.0 to 322.1 ps
on the ECO's parasitics, with its twelve bank clock pins left where they were
(runs/r39/eco.txt).

The picture shows the routed trunk over the floorplan, drawn by
``make trunk-image`` (flow/trunk_image.tcl) from r39's final database: the
root net in light green, then one colour a branch, fec in yellow, bqm in cyan,
dsmac in magenta, usfr in red and the ungated branch in dark green. Each
branch leaves the root in the middle of the north edge, runs along the north
band and turns down to its groups, and the short ends are the tap nets.

.. image:: ../runs/fossano_onu_trunk.png
   :width: 800

On r39's final database, with the parasitics that sign-off extracted for each
corner, scripts/report_clocks.py reads (runs/r39/clocks_SS.txt, TT and FF,
which list every gate and every tap). Insertion and skew count every flop
and macro clock pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion by gated region (ps)
     - Ungated (ps)
     - Skew (ps)
     - Earliest sink (ps)
     - Gate clock pin arrivals (ps)
     - Worst enable setup slack (ps)
     - Worst flop / macro clock pin slew (ps)
   * - SS
     - 324.0 (fec) to 339.3 (usfr)
     - 339.3
     - 70.2
     - 269.1
     - 34.7 to 35.3
     - 275.3 (dsmac)
     - 23.7 / 60.5
   * - TT
     - 262.0 (fec) to 269.6 (bqm)
     - 266.8
     - 60.3
     - 209.3
     - 26.1 to 26.7
     - 455.7 (dsmac)
     - 20.7 / 43.1
   * - FF
     - 230.7 (dsmac) to 240.5 (bqm)
     - 230.7
     - 62.5
     - 178.0
     - 22.0 to 22.6
     - 554.5 (dsmac)
     - 20.0 / 34.2

The taps by region at SS, with the arrival at each tap net's driver (the tap
or its last delay cell of the balance) and the mean arrival of the tap's
flops:

.. list-table::
   :header-rows: 1

   * - Region
     - Taps
     - Flops
     - Arrival at the tap driver (ps)
     - Mean flop arrival (ps)
   * - ungated
     - 8
     - 2,086
     - 236.8 to 286.0
     - 311.9 to 334.4
   * - fec
     - 10
     - 2,581
     - 227.0 to 247.5
     - 297.1 to 319.0
   * - bqm
     - 17
     - 4,983
     - 168.3 to 252.9
     - 293.6 to 324.5
   * - dsmac
     - 13
     - 3,540
     - 238.1 to 261.1
     - 313.1 to 332.0
   * - usfr
     - 19
     - 5,390
     - 230.0 to 267.1
     - 302.7 to 332.0

Every clock meets the 350 ps insertion target at every corner, with 10.7 ps
to spare at SS, and clk_core skew meets the 80 ps target at every corner
(70.2 ps at SS). The flops of bqm_7_tap0 read 279.5 to 324.6 ps at SS (mean
293.6 ps); its tap driver, at 168.3 ps, is the earliest in the table because
the two delay cells stand behind it. The earliest sink of clk_core is the
clock pin of bank 1 under bqm_2_tap0, at 269.1 ps, and the latest macro
clock pin is at 298.4 ps. The four gate clock pins lie within 0.6 ps of each other against
25 ps. The clock pin slew target (60 ps at TT) holds on every flop and macro
clock pin; the 60.5 ps on a macro clock pin at SS is shown for reading only.
The gated share is 88.8% (16,494 of 18,580 clk_core flops). clk_rx, clk_tx
and clk_reg reach 109.1, 161.2 and 121.6 ps at SS, with at most 26.4 ps of
skew.
