r02 and r05: connecting the M8 mesh
===================================

The grid has M5 and M6 straps at 5.4 um and an M8/M9 mesh at 21.6 um. Three runs
failed before it connected.

First, with the mesh joined to M6::

   [WARNING PDN-0178] Remaining channel (1.7280, 1.0710) - (298.0800, 186.3090) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 both run east-west, so no M6 strap crosses an M8 strap and pdngen had
nothing to join. The mesh now lands on the M5 straps, which run north-south,
through stacked vias where they cross (``add_pdn_connect -layers {M5 M8}``).

Second, the macro grid also carried M6 straps, and ``check_power_grid`` found the
VSS pins of the lower bank row unconnected (PSM-0039 on g_bank[8] to g_bank[15],
then PSM-0069). Over the macros, a VSS stack from M5 to M8 met a VDD M6 strap
of the macro grid and was dropped. The macro grid now has M5 straps only, which
join the macros' M4 rails and stack straight up to M8.

Third, on the real design (r05), every VDD rail of the core was reported open::

   [WARNING PSM-0038] Unconnected shape on net VDD at (1.728um, 1.341um) - (298.080um, 1.359um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

A count of the special vias showed 108 VDD stacks, all inside macro grids, and
491 VSS stacks. Every VDD M8 strap (offset 2.7 um) lay over an M6 pair of both
nets, because 21.6 um is four M6 pitches, so each VDD stack hit a VSS M6 strap.
The M8 straps now sit at offsets 2.0 um (VDD) and 7.4 um (VSS), both in the gap
between M6 pairs, and the grid passes ``check_power_grid`` on both nets.

.. list-table::
   :header-rows: 1

   * - Run
     - M8 joined to
     - Result
   * - first
     - M6
     - PDN-0179, stopped
   * - second
     - M5, with M6 over macros
     - VSS of 8 macros open
   * - r05
     - M5, M8 at 2.7 um
     - VDD core rails open
   * - after
     - M5, M8 at 2.0 and 7.4 um
     - both nets connected

The plan places M6 straps across the macros as well; they are left off there
for the reason above. Static IR drop has not been run on this grid yet.
