Router memory: where the detailed router's 45 GB go
===================================================

The target is a whole ``make signoff`` under 40 GB. Every stage but detailed
routing stays under 17 GB; the router reached 43.6 GB (r15's ECO), 46.1 GB
(r18) and at least 45.4 GB (r21), on 8 threads. Earlier tries at the
allocator (MALLOC_ARENA_MAX=2, a short jemalloc trial) and a 4-thread probe
left it where it was (signoff/pending, run_time).

Method
------

scripts/route_probe.py (``make route-probe``) runs the flow's own
flow/route.tcl on a copy of a global-routed database, samples the router's
resident size every 2 s, and stops it at a set share of its first iteration.
All probes below ran on r21's 5_1_grt.odb on the machine of runs/r21.rst.
``--trim`` calls glibc's malloc_trim in the router through gdb at the stopping
point; the size after it is what the router holds in live objects.
``--trim-every 15`` builds scripts/heap_trim.c into the probe's folder and
preloads it into the router; its thread calls malloc_trim every 15 s, so that
the sampled size follows the live memory. ``--max-gb`` stops a probe that
grows past a bound, and the probe then reports FAIL (as the two 7-thread
probes below did). scripts/strip_grid.tcl writes a copy of a database without
the supply grid's shapes from a given routing level up; such a copy is not a
legal layout and serves these probes only. The samples every 10 s quoted for
the periodic-trim probes come from a shell loop that read the router's
/proc status beside the probe.

For example, the periodic-trim probe is::

   make route-probe PROBE_THREADS=8 PROBE_STOP=30 PROBE_TRIM_EVERY=15 PROBE_MAX_GB=36 \
     PROBE_OUT=build/fossano_onu/probes/trim30

Findings
--------

.. list-table::
   :header-rows: 1

   * - Probe
     - Threads
     - Resident at 10% (GB)
     - Later
   * - r21's route, glibc as installed
     - 8
     - 15.1 (router's figure)
     - 25.5 at 20%, 32.8 at 30%, 34.6 at 50%; one malloc_trim at about 55%:
       37.1 to 16.3 GB, then 40.4 at 80% and 45.4 in the second iteration
   * - glibc as installed, trim at 10%
     - 4
     - 15.0, 15.0 after the trim
     -
   * - glibc.malloc.mmap_threshold=131072, trim at 10%
     - 4
     - 14.9, 14.8 after the trim
     - with 7 threads: over 22 GB before 20%
   * - jemalloc preloaded
     - 4
     - 14.2
     - with 7 threads: over 22 GB before 20%
   * - malloc_trim every 15 s
     - 8
     - 15.9
     - 26.3 at 20%; rises by about 0.6 GB every 10 s to 33.3 GB, falls to
       5.4 GB within 40 s, and climbs again (12.1 GB at 30%)

A trim frees nothing at 10%, and neither a fixed mmap threshold nor jemalloc
slows the climb. With the heap trimmed every 15 s, the resident size still
climbs steadily to 33.3 GB and then drops to 5.4 GB at once. The router
therefore holds live memory that builds up while it works through a group of
clips and is released together when the group ends; the allocator only keeps
the released pages resident afterwards, so that the next group reuses them
and the size never falls. The peak of the route is the live memory of its
largest group, not fragmentation. That explains why four threads and eight
reach the same size at the same progress: the group is the same, however many
threads work on it. The command offers no setting for the size of these groups
(``detailed_route`` has none in this version).

The power grid's share
----------------------

The same periodic-trim probe (8 threads, to 30% of the first iteration) on
copies of r21's database without parts of the supply grid:

.. list-table::
   :header-rows: 1

   * - Grid in the copy
     - At 10% (GB)
     - At 20% (GB)
     - Peak of the first group (GB)
   * - whole grid (r21 as built)
     - 15.9
     - 26.3
     - 33.3
   * - M1 to M4: rails, followpins and the M2-M5 stacks up to M4
     - 15.1
     - 25.2
     - 31.8
   * - M1 and M2 only (stacks and straps removed)
     - 15.0
     - 24.5
     - 31.1
   * - none
     - 10.1
     - 15.7
     - 19.0

The grid's shapes take about 14 GB of the first group's 33 GB, and the M1
rails and M2 followpins that run along every row take about 12 GB of that
(31.1 GB with them alone, 19.0 GB with no grid at all). The stacks from M2 to
M5 add about 0.7 GB and everything from M5 up about 1.5 GB. The lower grid is
the platform's usual one; the design has about 128,000 placed cells on
56,500 um2, two and a half times the estimate of the specification, and each
clip loads every shape in its reach.

Open
----

No allocator setting or thread count brings the router under 40 GB, so the
target stays open in signoff/pending (run_time), with the cause above. What
is left to try is making each clip lighter, and the row rails are the largest
part that the flow controls. Whether the M2 followpins can go, or be drawn so
that the router loads less of them, has to be judged by this probe, the IR
check (0.94% against 2% on r18) and the deck before a whole run; the M2-M5
stacks and the upper grid are too small a share to bring the router under
40 GB.
