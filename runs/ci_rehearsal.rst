r12: CI rehearsal on a clean clone
==================================

``bash .ci/run`` ran on a fresh clone of commit 7ce4c70, with an empty HOME, CI=true and no standard input, in 30 minutes. Every step passed (exit 0)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 588 s
    check_xprop: PASS 2821 core cycles with known outputs, 15 accesses after resets (0.9 s)
    LATENCY PASS
    check_floorplan: 24 passed, 0 failed
    PASS  placement    2 of 2 items passed, 18 s
    PASS  exceptions   3 of 3 items passed, 211 s
    PASS  constrained  19 of 19 items passed, 211 s
    PASS  sdc          23 of 23 items passed, 211 s

.. list-table:: Flow through global placement, current RTL
   :header-rows: 1

   * - Stage
     - Time
     - Figure
   * - Synthesis
     - 154 s
     - 125,871 cells, 28,122 um2 with macros
   * - Floorplan
     - 75 s
     - die 300.240 x 187.650 um, utilization 53.94%
   * - Power grid
     - 151 s
     -
   * - Global placement
     - 389 s
     - clk_core WNS -185 ps, TNS -485 ns before any repair

Most of the global-placement misses start at the core reset synchronizer, whose net is not yet buffered at that stage. Detailed placement with repair was then tried on the same database and stopped at the flow's own check_setup gate on 73 endpoints driven by constants, a regression of the scripts after run r09; it is listed in signoff/pending.

Rehearsal on aa0f3b1
--------------------

``bash .ci/run`` ran on a fresh clone of commit aa0f3b1, with an empty HOME
and CI=true, beside no other run, in 27.2 minutes (1,634 s), and exited 0.
The commits after aa0f3b1 change comment lines of flow/eco.tcl, which CI does
not run, the README and records. Lines of the passing run (the last is the
early run on the global-placement database)::

    PASS  bench        18 of 18 items passed, 62 s
    PASS  coverage     4 of 4 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 593 s
    PASS grants: ds_latency_bypass_cycles 8 over 4 frames, grant K 6 over 34 bursts, 4 frames after a crossing flush left out, bench pass
    LATENCY PASS
    check_floorplan: 26 passed, 0 failed
    PASS  sdc          23 of 23 items passed, 157 s
    SIGNOFF PARTIAL fossano_onu (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

Rehearsal on 3ec057d
--------------------

``bash .ci/run`` ran on a fresh clone of commit 3ec057d, with an empty HOME
and CI=true, beside no other run, in 28.0 minutes, and exited 0. The same
rehearsal on 48c71f9 had stopped at the white-box latency check on the
grants run (a flush of the receive crossing by the case's rst_core_n), which
3ec057d mends. The commits after 3ec057d change the timing summary script,
documents and records, none of which CI runs. Lines of the passing run (the
last is the early run on the global-placement database)::

    PASS  bench        18 of 18 items passed, 73 s
    PASS  coverage     4 of 4 items passed, 82 s
    PASS  mutants      2 of 2 items passed, 602 s
    PASS grants: ds_latency_bypass_cycles 8 over 4 frames, grant K 6 over 34 bursts, 4 frames after a crossing flush left out, bench pass
    LATENCY PASS
    check_floorplan: 26 passed, 0 failed
    SIGNOFF PARTIAL fossano_onu (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record
