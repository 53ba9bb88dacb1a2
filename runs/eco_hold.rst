Hold round on the ECO-routed database (trial on r29)
====================================================

Run r29 missed hold at FF by 8.98 ps on three endpoints after its ECO
(runs/r29.rst). The first ECO round (flow/eco.tcl) times on the SPEF of the
routed database, and the timer keeps those routed values on every net that
the round changes, so paths through nets that lost loads to hold buffers read
too slow there and too fast once routed again.

flow/eco_hold.tcl adds a second round, stage ``hold``, after the first
round's route:

1. flow/extract.tcl extracts the ECO-routed database (6_eco.odb) in a session
   of its own (``EXTRACT_FROM=6_eco``), as it does for the routed one.
2. The round reads that SPEF at SS and FF and lists every endpoint under
   10 ps of hold slack (reports/hold_endpoints.txt). With none, the database
   goes on unchanged and nothing is routed.
3. Otherwise the estimator takes placement estimates as its source, and
   repair_timing -hold repairs to 10 ps with 5 ps of setup margin. Each net
   that the repair changes is estimated anew; every other net keeps its
   extracted values.
4. New cells are legalized with every other cell locked, the nets on them
   lose their wires, and the ECO route's scripts route them with
   ``ECO_STAGE=hold``: held rounds, the release of nets that markers name,
   and the free round only if markers remain.

Probe of the estimator
----------------------

On r29's final database and its extraction, in a session of its own:

* The timer read r29's sign-off figures exactly: -8.98 ps at
  u_us_bqm.g_bank[9].u_bank.u_macro/addr_in[3], -5.71 ps at
  u_us_framer.line_offset_q[7]_reg/SI and -0.95 ps at
  u_mpcp.u_grants.grant_length[10]_reg/SI, all at FF; no endpoint under
  10 ps at SS.
* The source can be switched to placement after the SPEF is read
  (``est::set_parasitics_src placement``) without EST-0104, and the hold
  repair then re-estimated only the nets that it changed: the output net of
  u_us_bqm.wreq_addr_q[3]_reg went from 1.47 fF of extracted wire to 0.36 fF
  estimated once its loads moved behind a new buffer, while the output net of
  line_offset_q[7]_reg, which the repair did not change, kept its extracted
  0.24 fF. Setup WNS stayed at +4.99 ps at SS, so the repair did not time the
  other nets on estimates.

Trial h29
---------

Trial h29 ran the new stage on a copy of r29's ECO database (6_eco.odb), with
this commit's scripts, 8 threads for the sessions and 14 for the router.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time, peak memory
   * - extraction of 6_eco.odb
     - 1,117,218 wires
     - 0.8 min, 1.2 GB
   * - hold round
     - 16 endpoints under 10 ps, 16 hold buffers, 31 nets routed again
     - 3.7 min, 6.1 GB
   * - held round
     - 1 marker (a short on M2 between a held net and a new one)
     - 3.8 min, 10.8 GB
   * - release and second held round
     - 1 held net released; 0 markers
     - 2.5 min, 10.6 GB
   * - free round and fill
     - skipped (no markers); fill
     - 0.4 min, 2.1 GB

The flow's final stage (flow/final.tcl, ``FINAL_FROM=6_hold``) then extracted
the result again and read, at SS and FF together:

====== ========== ==========
clock  setup WNS  hold WNS
====== ========== ==========
clk_core  +5.0 ps  +10.0 ps
clk_reg  +815.6 ps +10.3 ps
clk_rx   +606.8 ps +10.2 ps
clk_tx   +630.6 ps +10.2 ps
====== ========== ==========

against -9.0 ps of hold at clk_core before the round (reports/hold_before.txt);
antenna check 0 net and 0 pin violations. Sign-off was not run on the trial;
the run that follows from an empty build folder is judged by sign-off.

The first round is unchanged. Its placement and wire release moved into
flow/eco_place.tcl, which both rounds use; on a copy of r29's routed database
the first round again inserted 27 design buffers and 297 hold buffers and
released the same 678 nets as r29 (reports/eco_nets.txt equal byte for byte).
