r27: a second synthesis of the same inputs gave a different netlist
===================================================================

Run r27 was ``make signoff RUN=r27`` from an empty build folder at commit
0ab564d, whose stage scripts are those of r26. It was meant to repeat r26's
figures and stopped in the tree stage instead.

What differed
-------------

The synthesized netlist had the same 125,365 cells and the same statistics as
r26's, and the two netlists are the same once the gate numbers are taken out.
529 of the names that flow/synth.tcl numbers, all in u_us_framer, had other
numbers, though. The script numbers the objects in the order in which
``select -list`` gives them, and that order changed between two runs of the
same Yosys on the same inputs. The numbers decide the order of the netlist
and so of the database, and the placement came out differently:

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r27
   * - Global placement, worst setup slack (ps)
     - -122.03
     - -122.05
   * - Global placement, setup TNS (ps)
     - -54,375
     - -80,671
   * - Placed cells
     - 120,545
     - 120,442
   * - clk_core setup WNS after placement (ps)
     - +1.5
     - -5.2

The tree stage's first global route, which allows congestion, ended with
overflow, and the incremental route of the tap balancing, which did not allow
it, stopped the stage::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: cts.tcl, 223 GRT-0116

A global route of the placed databases of r26 and r27 (flow/congestion.tcl)
showed no overflow on either, so the overflow came with the tree. We did not
look further, since the run could not repeat r26 anyway.

Fix
---

Commit 7114544 sorts the list before numbering, so the numbers follow from the
names alone. Two syntheses of 7114544 in separate folders then gave netlists
with the same checksum, again with r26's cell statistics. The tap balancing's
incremental route now allows congestion like the first route of the stage,
because the grt stage routes again and checks it.

The synthesis logs of r26 and r27 were overwritten later by a synthesis that
was started in their folders by mistake and stopped. The figures above were
read before that, and the committed records of r26 are unaffected.
