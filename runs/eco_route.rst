Detailed routing of the timing ECO
==================================

The ECO on r15 left 317 routable nets without wires in 6_eco_grt.odb: the 179
nets of cells that it changed, and the nets that flow/eco_clear.tcl cleared
around two pins without access. Their detailed route took 58 minutes and
44.6 GB at its peak on 8 threads (3,573 s by ``time``), a third of the time of
the full route of the same block.

Cause
-----

The router treats every net that still has wires as routed, and when any net
is routed it runs its first three passes in incremental mode. That mode only
spares the routed nets from being ripped up. Each tile of 7 by 7 gcells still
reads every net whose wires or guides cross it, builds its grid and checks all
of its shapes, so the first two passes cost as much as in a full route. Before
that, track assignment took the guides of every net on the block. From the log
of r15::

   [INFO DRT-0157] Number of guides:     1282585
   [INFO DRT-0184] Done with 606543 vertical wires in 11 frboxes and 437220 horizontal wires in 7 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0267] cpu time = 03:00:48, elapsed time = 00:24:31, memory = 41000.61 (MB), peak = 42641.28 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0267] cpu time = 03:26:37, elapsed time = 00:27:47, memory = 40913.71 (MB), peak = 43577.52 (MB)

The passes after the second work only on tiles with markers, and took 6
minutes together.

What was tried
--------------

The gcd example of the kit was built with the kit's flow in the build folder.
We resized 12 inverters and buffers on its routed database, legalized them with
every other cell locked, removed the wires of the 24 nets on them and ran
incremental global routing, as flow/eco.tcl does.

**A second detailed route in the same session.** On gcd, the second call ran
pin access again, read all 2,990 guides, assigned the same 1,464 and 917 wires
to tracks as the first call, and started again with a pass over the whole
block. The router decides between a full pass and a marker-driven one from
whether any net has wires, not from which nets changed, so keeping the session
open only saves reading the database.

**Fixed wires.** A net whose wires are written as FIXED cannot be ripped up,
but the router still builds and checks every tile it crosses. This was read
in the router's source and not run.

**Kept wires held as special wiring.** Every net that still has its wires is
made a special net for the run, with the same rectangles and vias as special
wires and without its guides. The router then sees those shapes as fixed
obstacles, like the power grid, and a tile that no unrouted net crosses is
dropped before anything is built. After the run the special wiring is removed
and each net gets its own wire back.

================================  ============  =======  =========  ===========  =====================================
Run                               Nets routed   Threads  Time       Peak memory  Result
================================  ============  =======  =========  ===========  =====================================
gcd, router on kept wires         24            4        50 s       1.11 GB      0 violations
gcd, second route in one session  12 cells      4        80 s [1]_  1.10 GB      full passes again
gcd, kept wires held              24            4        15 s       1.02 GB      0 violations
r15, router on kept wires         317           8        3,573 s    44.6 GB      0 violations
r15, kept wires held              317           4        stopped    16.9 GB      40 % of the first pass in 6.5 min
r15 without trunk nets, held      119           4        stopped    12.6 GB      60 % of the first pass in 3.9 min
================================  ============  =======  =========  ===========  =====================================

.. [1] Both routes of the session together.

On gcd the held route and the ordinary one give the same checks. Both have no
unrouted net, no antenna violation and no driver with partial parasitics after
extraction, and the router's rule check (``drt::check_drc``) finds the same
five markers on both as on the kit flow's own route before the ECO.

On the full block, holding the 130,526 routed nets took about a minute and a
half. Track assignment then had 4,714 wires instead of 1,043,763. The first pass
reached 40 % in 6.5 minutes on 4 threads, where r15's took 8.5 minutes on 8.
Its cost follows the area that unrouted nets cross, not their number. The 60 trunk nets
that r15 rerouted for the narrowed rule cross much of the die. Without them, to
see a usual ECO, we removed the wires of the other 119 ECO nets from the
routed ECO database of r15. Their guides crossed 439 of 3,648 tiles, and the
first pass reached 40 % in 2.4 minutes.

Both full-size runs were stopped by a memory guard when the machine had less
than 2 GB (later 1 GB) free. A full route of r16 was running next to them and
grew past 32 GB. A third try was stopped before routing started.

Chosen method
-------------

flow/eco.tcl now runs ``pin_access`` after incremental global routing, so that
6_eco_grt.odb carries access points for the new and resized cells, found on the
placed block as in a full route. flow/eco_route.tcl holds the kept wires as
special wiring, routes with ``-no_pin_access`` and releases them. It stops when
a held net does not come back with its own shapes, or when a net with two pins
or more is left without wires. Both checks failed as they should on gcd, once
with a new wire put on a held net before release and once with the wire of a
routed ECO net removed. The DRT-1231 retry in the Makefile stays. A cleared net
has no wires, so the next try routes it with the ECO nets.

Unchecked
---------

* No full-size route finished, so its time, memory and violations are
  estimates. The sign-off checks (routing opens and drc) did not run on a
  result of this method.
* The router's memory still grew from 4.7 GB to 12 to 17 GB during the first
  pass, although few tiles had work. We did not find the cause.
* The held shapes are rebuilt from the wire encoding in Tcl. Only gcd checks
  that rebuild (wires, vias and patches, no nondefault rule). A rectangle with
  an odd width is widened by one unit, which only errs on the safe side.
* A violation against a held wire cannot be repaired by moving that wire.
  Only the ECO nets move.
* The held nets lose their guides in 6_eco.odb. No later stage reads them.

Markers against held wires
--------------------------

The last item above did happen. r17's ECO (210 nets) came down to four shorts
on M2 by the fifth iteration and stayed there until the run was stopped at the
eleventh, because each short lay against a held wire that only a free route
could move. Two ways to free the neighbours up front were tried on r17's
6_eco_grt.odb and dropped. Leaving every net free whose guides came within
2 um of a changed net's guides freed 23,810 nets, and the router's first pass
grew past 39 GB in 19 minutes without a result. Freeing only the nets with an
M1 to M3 shape within 0.1 um of a changed pin still freed 1,811 nets, many of
them long clock and scan nets, and the first pass stood at 29 GB after 17
minutes.

flow/eco_route.tcl now keeps the guides of each held net, caps the held round
at 24 iterations and counts the markers of its report. When markers are left,
the held nets get their wires and guides back and detailed_route runs a second
time on the block as it is. In a trial on r17 with the held round cut to one
iteration (28 markers left), the second round worked only the tiles around the
markers: track assignment saw 1,124 vertical and 774 horizontal wires, and the
router stayed at 14 GB. The trial was stopped during that round's first
iteration to free the machine for r18's route, so its end count on r17 is not
known. The stage reports both counts in its log (``markers after the held
round``, ``markers after the free round``).
