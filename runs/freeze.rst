r15: the frozen RTL through routing and sign-off
================================================

The RTL was frozen at commit 57a8180. Three kinds of change went in after r13,
each with its reason. The coverage work found two places where the block
disagreed with the interface text (runs/ingress_oam_fixes.rst). The placed
timing of r13 missed clk_core by 23.7 ps in four groups, and five changes
shortened those paths without changing any cycle at the ports. The bench,
the mutant check, the latency and four-state checks and the unit benches
passed after each of them.

.. list-table:: Timing changes, slack at SS in ps
   :header-rows: 1

   * - Group and endpoint
     - Change
     - Logic only, before and after
     - Placed, r13 and a trial placement with the changes
   * - u_ds_mac statistics counters (ds_count)
     - each counter adds its event into the low octet, and the high part loads a registered increment of itself, exact because two carries are at least 8 cycles apart
     - +81.5, +339.0
     - -23.7, +59.3
   * - u_us_framer.u_gen REPORT fields (field_fixed_q)
     - the REPORT layout is a table of octet positions built at elaboration, in place of subtractions and compares
     - +118.2, +327.7
     - -18.2, +86.7
   * - u_reg_bridge.u_file read_table
     - REPORT thresholds are read by set and then by queue, without the 3q+s product
     - +273.0, +415.3
     - -7.6, +102.0
   * - u_us_bqm.u_ingress stage_count_q
     - the bank pop only selects between two counts computed ahead, and the head of queue's bank is kept in its own flops (an assertion checks the copy)
     - +102.2, +379.3
     - -1.3, +187.3

Logic-only slack comes from OpenSTA on the synthesized netlist with ideal
clocks and no wires. The counter scheme was also run for 3 million cycles
against a plain 32-bit counter in a scratch harness, and the REPORT table was
compared with the old arithmetic for every position and set count, with no
mismatch (both harnesses caught a deliberately broken copy). The bench never
takes a counter past 255, so these carries are not covered by the bench.

Frozen outline
--------------

The floorplan sizes the core at 54% from the synthesized netlist of the frozen
RTL (126,676 cells, 17,626 um2 of cells and 12,219 um2 of macros)::

    die 300.672 x 187.920 um (56502.3 um2), core 297.216 x 185.760 um (55210.8 um2)
    cells 17626.1 um2, macros 12219.0 um2, utilization 54.06%

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
   * - detailed placement (ideal clocks)
     - +3.9 / 0
     - +36.8
     - 120,846
     - 53.73%
   * - clock tree, balance and repair at SS and FF
     - +3.3 / 0
     - +5.1
     - 129,332
     - 55.46%
   * - global route and repair
     - -13.7 / -238.7 (53 endpoints, u_reg_bridge.u_file read counters)
     - +8.4
     - 129,626
     - 55.51%

The first global-route stage stopped at the first repair move with GRT-0228
(an edge's usage of 65535 against a limit of 3300), an underflow in the
incremental router after a buffer was removed. Repair there now runs without
buffer removal.

Detailed routing ran on 8 threads with fill placed beforehand (239,061 filler
and decap cells). It took 10,788 s and peaked at 46.7 GB, so a 24 GB swap
file was added to the machine while it ran. The violations fell from 38,937
after the first iteration to 5,251, 3,209, 120, 13 and 12, stayed at 6 from
the ninth iteration, and the router ended its iterations (the last logged is the sixtieth) with 6.
All six are the same marker on one trunk net, on M5::

    violation type: Rect Only
        srcs: net:clk_core_bqm_1_stage1_net
        bbox = (138.0960, 177.5890) - (138.1200, 177.6160) on Layer M5

The trunk rule doubles the wire width on M5 to M7, and M5 in this kit allows
only rectangles of its own width there, so the router cannot mend the jogs of
a double-width M5 wire. The rule should double the width on M6 and M7 only and
keep M5 at double spacing. The routed database has 854,824 um of signal wire
(M2 255,900, M3 288,025, M4 193,858, M5 42,570, M6 68,171, M7 6,298 um) and
1,443,667 vias, nothing above M7. flow/final.tcl then wrote the final views
and timed them on wires extracted with the kit's rules (OpenRCX), SS for setup
and both corners for hold::

    clock     setup WNS    setup TNS    paths   hold WNS     hold TNS    paths
    clk_core       -7.7        -20.9        6       -5.5        -28.0       12
    clk_reg       743.4          0.0        0       10.4          0.0        0
    clk_rx        797.3          0.0        0        6.2          0.0        0
    clk_tx        610.8          0.0        0        9.3          0.0        0
    u_us_bqm              2       -7.7  u_us_bqm.g_bank[6].u_bank.u_macro/wd_in[3]
    u_us_framer           4       -3.1  u_us_framer.u_fifo.storage_q[1][5]_reg/D

Antenna check: 0 net and 0 pin violations (the kit states no rules). The
stage report's cell count and band densities include the fill cells and say
nothing there. The ECO stage, which is for exactly these misses, and the
sign-off run did not run before the session ended.

Clock figures after the tree
----------------------------

scripts/report_clocks.py on 4_cts.odb at SS, with placement estimates and the
kit's default clock wire::

    gate arrival spread 0.6 ps (target at most 25 ps)
    sinks                count  insertion  earliest    skew
    clk_core ungated      2055    444.9ps   376.4ps  68.4ps
    clk_core fec          2580    470.7ps   417.2ps  53.5ps
    clk_core bqm          3938    465.4ps   405.5ps  59.9ps
    clk_core dsmac        3535    430.2ps   383.9ps  46.4ps
    clk_core usfr         5153    455.0ps   363.9ps  91.1ps
    clk_core             17261    470.7ps   363.9ps 106.8ps
    clk_rx                 745    150.0ps   134.6ps  15.4ps
    clk_tx                 305    343.3ps   259.5ps  83.8ps
    clk_reg                 93     89.9ps    84.7ps   5.2ps
    report_clocks: FAIL gated share 88.1%, 9 misses

These are estimates. The insertion target is missed by about 100 ps on
clk_core, and the skew target by 27 ps. The tap balance in flow/cts.tcl put
the mean arrivals below the 27 taps between 366 and 408 ps with the flow's
clock wire setting. The rest of the skew is inside the leaf trees, and usfr is
the widest. clk_tx's 84 ps was not looked at yet.

Outline of the repaired netlist
-------------------------------

The RTL repairs after release 1.0 grew the netlist, which started at 55.67%
in the outline above (r37: 18,519.4 um2 of cells and 12,219.0 um2 of macros
at the floorplan, 30,736 um2 in all). The die-area limit of the
specification now allows 58,303 um2, and the outline is fixed again from
r37's netlist at 54%: a core of 699 rows of 5,592 sites, margins of four rows
and the matching width, so the die stays 1.6:1. The floorplan of r38, whose
RTL adds the tracker sweep, elastic buffer and REPORT product changes, reads::

    die 305.424 x 190.890 um (58302.4 um2), core 301.968 x 188.730 um (56990.4 um2)
    cells 18523.9 um2, macros 12219.0 um2, utilization 53.94%
