The floorplan check on a damaged database
=========================================

tests/cases/floorplan_bad.tcl copies a placed database and damages it in three
places: an upper bank turned from R0 to MX, ``uni_ds_valid`` moved to the east
edge, and the first flop of chain 0 hung on ``scan_in[13]`` ahead of its buffer. ``make
check-floorplan-bad`` builds that copy and expects scripts/check_floorplan.py to
fail on it. It did, with exit status 1::

   FAIL  macros on the placement grid: u_us_bqm.g_bank\[1\].u_bank.u_macro
   FAIL  macros do not overlap: u_us_bqm.g_bank\[1\].u_bank.u_macro/u_us_bqm.g_bank\[9\].u_bank.u_macro
   FAIL  banks in two rows
   FAIL  pins: uni_* west, SerDes east, the rest north: uni_ds_valid east
   FAIL  16 chains stitched, one clock each, as flow/config.mk sets: chain 0: 0 scan inputs on net scan_in_0_chain; ...
   FAIL  every scan flop on one chain: 741 left out, first ['u_rx_pcs.bad_count_q\\[0\\]_reg', ...]
   check_floorplan: 13 passed, 6 failed

The turned bank also moved off its row and onto its neighbour, which the grid
and overlap checks report before the orientation check is reached. The same
script passed 24 of 24 checks on the undamaged database of r09.
