r01: macro rows off the track grid
==================================

The first floorplan stopped while it placed the descriptor column::

   [ERROR MPL-0041] Couldn't place u_us_bqm.g_desc\[1\].u_desc.u_macro.
   Found overlap with other macros: u_us_bqm.g_desc\[0\].u_desc.u_macro.

``place_macro`` moves a macro up until its M4 pins sit on M4 tracks (0.048 um
pitch). The upper descriptor RAM was placed exactly 42 um above the lower one,
whose mirrored pins need a different track phase, so one of them moved and they
overlapped. A trial with single macros showed the rule: x is kept, y rises by up
to 0.045 um (R0 at 50.27 um went to 50.304 um, MX at 50.0 um to 50.04 um).

The fix is ``aligned_y`` in flow/floorplan.tcl. It steps row by row from the
wanted height to the first row (0.27 um) on which the macro's lowest signal pin,
taken from its LEF and its orientation, falls on an M4 track. ``place_macro``
then leaves every macro where it is put, and the two bank rows end up 0.12 um
apart instead of abutting.

.. list-table::
   :header-rows: 1

   * - Check (scripts/check_floorplan.py)
     - Before
     - After
   * - Macros on the placement grid
     - floorplan stopped
     - pass, 19 macros
   * - Macros do not overlap
     - floorplan stopped
     - pass

The run used the RTL as it stood at the time (127,751 cells after synthesis).
