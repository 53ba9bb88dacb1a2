The floorplan check on a damaged database
=========================================

tests/cases/floorplan_bad.tcl copies a placed database and damages it in three
places: an upper bank turned from R0 to MX, ``uni_ds_valid`` moved to the east
edge, and the first flop of chain 0 hung on ``scan_in[13]`` ahead of its buffer.
``make check-floorplan-bad`` builds that copy and expects
scripts/check_floorplan.py to fail on it. It did, with exit status 1::

   FAIL  macros on the placement grid: u_us_bqm.g_bank\[1\].u_bank.u_macro
   FAIL  macros do not overlap: u_us_bqm.g_bank\[1\].u_bank.u_macro/u_us_bqm.g_bank\[9\].u_bank.u_macro
   FAIL  banks in two rows
   FAIL  pins: uni_* west, SerDes east, the rest north: uni_ds_valid east
   FAIL  16 chains stitched, one clock each, as flow/config.mk sets: chain 0: 0 scan inputs behind net scan_in[0]; ...; chain 13: 2 scan inputs behind net scan_in[13]; ...
   FAIL  every scan flop on one chain: 2049 left out, first ['u_ds_mac.entry_header\\[0\\]_reg', ...]
   check_floorplan: 13 passed, 6 failed

The turned bank also moved off its row and onto its neighbour, which the grid
and overlap checks report before the orientation check is reached. The same
script passed 24 of 24 checks on the undamaged global and detailed placements of
r13, whose chains repair has buffered in places.
