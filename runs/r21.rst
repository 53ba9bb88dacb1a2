r21: make signoff on a slower machine, stopped in detailed routing
===================================================================

Run r21 is ``make signoff RUN=r21`` from an empty build folder with the flow
of commit 110b444: r18's flow plus the register-name synthesis
(runs/synth_names.rst), a buffer of its own beside each macro clock pin in the
ECO (runs/macro_clock_slew.rst) and five overflow rounds per incremental
global-route update. It ran on a replacement machine of the same kind (15
cores of a 2.0 GHz Xeon, 47 GB, no swap until a 24 GB swap file was added by
hand before the route), on which every stage took 1.4 to 2.1 times as long as
on the machine of r18. CI's rehearsal of the same commit ran beside synthesis,
floorplan, grid, global placement and placement, so those five stage times
are high.

The run was stopped 160 minutes into detailed routing, in the router's third
iteration, because the route and the sign-off run after it could not end
within the session, and the router's memory needed the machine to itself for
the probes of runs/router_memory.rst. It reached no sign-off verdict.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall (min)
     - Peak (GB)
     - Result
   * - synth
     - 3.6
     - 0.7
     - beside CI
   * - floorplan
     - 3.2
     - 1.0
     - beside CI
   * - pdn
     - 3.3
     - 2.3
     - beside CI
   * - global
     - 10.9
     - 1.9
     - beside CI
   * - place
     - 5.8
     - 1.8
     - clk_core -11.7 ps setup (33 endpoints), +32.7 ps hold; 120,318 cells, 53.74%
   * - cts
     - 22.7
     - 3.9
     - clk_core -0.5 ps setup (2 endpoints), +6.4 ps hold; 127,773 cells, 55.34%
   * - grt
     - 16.3
     - 4.0
     - no overflow (four extra rounds); clk_core -14.5 ps (TNS -191.2 ps, 58 endpoints),
       hold +4.4 ps; 128,081 cells, 55.39%
   * - route
     - stopped at 160
     - 45.4 (sampled)
     - iteration 0: 58 min 57 s, 28,816 markers; iteration 1: about 88 min;
       iteration 2 stopped at 30% (2,810 markers)

The five overflow rounds per incremental update took global route and its
repair to 16.3 minutes, where the first try of the same stage on r20 (100
rounds per update) was still in setup repair after 50 minutes; setup at
global route (-14.5 ps) stays within reach of the ECO, as r18's -6.4 ps did.

The router's progress lines are in runs/r21/route_progress.txt. On r18's
machine the whole route, seven iterations, took 93 minutes; here the first two
iterations alone took about 147.

Router memory
-------------

About 24 minutes into the first iteration, with the router at 37.1 GB, glibc's
malloc_trim was called once in the router through gdb: its resident size fell
to 16.3 GB, climbed back to 40.4 GB within 16 minutes and reached 45.4 GB in
the second iteration. The router thus holds about 16 GB in live objects, and
the rest is freed memory that the allocator keeps. runs/router_memory.rst
follows this up. The call makes r21's route peak unfit as a measure of the
flow, and the table gives only the sampled size.
