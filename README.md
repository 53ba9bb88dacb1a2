# Fossano-ONU

Fossano-ONU is the 10G/1G EPON ONU MAC of a fiber access SoC, in the ASAP7 kit at 1.0625 GHz. It sits between the SerDes (east edge) and the packet switch (west edge). Downstream it locks on 64b/66b blocks at 10.3125 Gb/s, decodes RS(255,223) FEC on 248-octet codewords (or bypasses it), filters eight LLIDs, checks CRC-8 and CRC-32 and delivers data frames on a 16-bit UNI stream, with MPCP frames to its own engine and OAM frames to a mailbox on the register port. Upstream it buffers frames in a 32 KB buffer of 16 banks and sends them in bursts at the times the OLT grants, with the REPORT, at 10 Gb/s with FEC or at 1 Gb/s with 8b/10b. The core runs on a planned trunk with four regional clock gates.

![Routed layout](runs/fossano_onu_route.png)

The picture is the final layout of run r18 after its ECO (runs/r18.rst): the 16 banks in mirrored pairs in the middle, the descriptor RAMs at the west end of the array and the codeword RAM at its east end; the supply mesh above M7 is hidden. The detailed placement of an earlier run is in runs/fossano_onu_place.png.

## Status

The design is not signed off. The RTL is frozen at commit 57a8180 (see below). The last whole run that reached GDS is r18 (runs/r18.rst), `make signoff` from a clean build folder with the flow of commit e3bf507: its stages to GDS took 2 h 47 min, the route ended with 0 markers and the ECO route with 0. Its whole sign-off run was stopped at its start for lack of time, and a subset of 15 checks ran on its final views: slack (both modes, SS, TT and FF), clocks, electrical, IR drop, LVS, grid, placement, equivalence and the constraint checks all met their limits. scripts/report_clocks.py on sign-off's parasitics passes at every corner (clk_core 318.5 to 339.5 ps at SS, skew 56.2 ps). Not run on r18: rtl, gatesim, crossings, macros, routing, antenna, power, drc and goals. Since r18 the flow keeps every RTL register as its own named flop (runs/synth_names.rst), gives each macro clock pin a buffer of its own in the ECO (runs/macro_clock_slew.rst), and limits the overflow rounds of global route's incremental updates. Run r21 (runs/r21.rst), the first whole run of that flow, ran on a replacement machine that takes 1.4 to 2.1 times as long per stage; it was stopped after 160 minutes of detailed routing, in the router's third iteration, and reached no verdict. The router needs about 45 GB at 8 threads, over the 40 GB target: runs/router_memory.rst shows that this is live memory built up over each group of clips, which no allocator setting or thread count lowers. The last whole sign-off run is still r15's (runs/signoff_r15.rst, SIGNOFF FAIL, figures in runs/signoff.csv). CI passes on a clean checkout. signoff/pending lists every open item with its figure and cause.

Function figures come from the frozen RTL with this commit's bench. Layout figures name their run: r18 (commit e3bf507, its sign-off subset in runs/r18/signoff_partial.txt), and r15 and its ECO as recorded where r18 has not been measured.

| Target | Required | Measured | Source |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | not run on r18 (stopped at its start for time); r18's subset of 15 checks: every limit met. Last whole run FAIL (r15: 18 pass, 10 fail) | runs/r18.rst, runs/signoff_r15.rst |
| Bench runs (11) | all pass | 11 of 11 | `signoff run --only bench` (CI), this commit's bench |
| Gate-level runs, synthesized and final netlist | all pass | 22 of 22 (r15 after its ECO); 0 of 22 before the bench fix | sign-off gatesim, runs/signoff_r15_eco.csv |
| Line and branch coverage | at least 90% each | 98.0% of lines, 97.6% of branches | `signoff run --only coverage`, runs/coverage.rst |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20; the three survivors proved equal on their units, one under an assumption on the framer that every bench case meets | `signoff run --only mutants` (CI), `make prove-mutants`, `make check-queue-takes` (CI), runs/mutants.rst |
| Throughput, UNI words a cycle into an empty buffer | at least 1.0 | 1.00 | bench run workload |
| Downstream latency, bypass | constant, at most 12 cycles | 8 for every frame | bench and scripts/check_latency.py |
| Downstream latency, FEC on | constant, at most 300 cycles | 280 for every frame | bench and scripts/check_latency.py |
| Grant match to transmit crossing | at most 6 cycles, equal for every queue | 6 for every burst | bench and scripts/check_latency.py |
| Four-state reset check | no unknown control output | pass | scripts/check_xprop.py |
| Setup WNS, SS 0.63 V 100 C, 5% OCV | met | r18 sign-off: +7.5 ps at SS, +191.1 ps at TT, +269.3 ps at FF; shift +5.12 ns | sign-off slack, runs/r18.rst |
| Hold WNS, every corner | met | r18 sign-off: +18.7 / +9.5 / +5.0 ps at SS / TT / FF, both modes | sign-off slack, runs/r18.rst |
| Clock pin slew at TT | at most 60 ps | r18: flop clock pins at most 56.1 ps (sign-off clocks pass); macro clock pins up to 106.8 ps, missed; the ECO now buffers each macro clock pin (a trial on r18: at most 43.3 ps on the flow's parasitics), not yet measured in a whole run (signoff/pending, macro_clock_slew) | sign-off clocks, flow/clock_slew.tcl on sign-off's TT parasitics, runs/r18.rst |
| Slew, capacitance, fanout | Liberty and SDC limits | r18: none over, at SS and FF (sign-off electrical; neither Liberty nor the SDC limits fanout) | sign-off electrical, runs/r18.rst |
| DRC (kit deck, rules that stock blocks keep) | none | not run on r18. r15 after the ECO: 205 (M6.W.2, the old grid's stacked vias); the grid's stacks are split and the grid reworked since, and the deck finds nothing on a window of the new grid alone | sign-off drc (r15), runs/pdn_vias.rst, runs/pdn_ir.rst |
| Routing rules, opens, shorts; LVS | none; pass | r18: 0 router markers, 0 after the ECO route, LVS pass; sign-off's routing check not run on r18 (r15 after its ECO: pass) | sign-off lvs, runs/r18.rst |
| Antenna | none | 0 on r18 (flow/final.tcl; the kit states no rules) | flow/final.tcl |
| Static IR drop per rail | at most 2% | r18: 0.94% (6.56 mV) on the worse rail | sign-off ir, runs/r18.rst |
| Power at TT, workload | (no bar) | 155.2 mW, of which 110.7 mW in the macros (r15 after its ECO; not run on r18) | sign-off power |
| Die and utilization at the floorplan | 1.6:1, 54% | 300.672 x 187.920 um (56,502 um2), 54.06% | run r15 |
| Utilization, final | (no bar) | 55.7% (r18) | sign-off placement, runs/r18.rst |
| Global-route overflow | none | none | runs r14 to r18 |
| Cells | about 50,000 (estimate), at most 150,000 by the size check | 126,628 synthesized, 128,632 placed (r18) | sign-off size and placement, runs/r18.rst |
| Gated share of clk_core flops | at least 70% | 88.1% (r18) | scripts/report_clocks.py |
| Regional gate enables | setup met, no exception | r18 on sign-off's parasitics: worst setup slack 368.8 ps at SS (usfr), 517.0 ps at TT, 597.7 ps at FF, no exception | scripts/report_clocks.py, runs/r18.rst |
| Gate clock-pin arrivals | within 25 ps | 1.9 / 2.0 / 2.1 ps apart at SS / TT / FF (r18, sign-off parasitics) | scripts/report_clocks.py |
| Insertion delay, every clock and corner | at most 350 ps | r18 on sign-off's parasitics: clk_core 318.5 to 339.5 ps at SS, 254.7 to 267.8 at TT, 221.8 to 239.6 at FF; other clocks at most 133.5 ps | scripts/report_clocks.py, doc/clock_trunk.rst |
| Skew, every clock and corner | at most 80 ps | r18 on sign-off's parasitics: clk_core 56.2 / 40.6 / 47.5 ps at SS / TT / FF, other clocks at most 19.2 ps | scripts/report_clocks.py, runs/r18.rst |
| SLVT share | at most 32% | 2.16% (r18, the clock network) | scripts/report_vt.py |
| Scan shift through every chain | pass | pass: 16 chains, 18,388 flops, 1,392 shift cycles (r18 final views) | scripts/check_scan.py |
| Run time and memory of `make signoff` | at most 5 h and 40 GB | r18: 2 h 47 min of stages to GDS; the whole sign-off run not measured; router 46.1 GB at 8 threads. r21, on a slower machine: stopped after 160 min of routing in its third iteration; router 45.4 GB | scripts/stage_times.py, runs/r18.rst, runs/r21.rst, runs/router_memory.rst |
| Views for the top (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) | checked | LEF pins and obstructions pass; netlist is the one LVS passed; Liberty within 45 ps of flat port slacks at SS and FF (worst +38.8 ps, model optimistic), r15 after its ECO | `make views`, runs/views.rst |

The cell count is about 2.5 times the estimate. Most of the difference is storage in flops that the function needs (both crossing FIFOs, the two 128-octet OAM mailboxes, the elastic buffer, the REPORT trackers and the decoder's delay-line tags), about 19,000 flops in all; FEC_SYMBOLS stays at 2, the smallest accepted value (3 and 4 gave 132,712 and 131,481 cells, runs r10 and r11).

### RTL freeze

The RTL is frozen at commit 57a8180. From here on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. The frozen outline, from 54% starting utilization of the frozen netlist (126,676 cells, 17,626 um2 of cells and 12,219 um2 of macros), is:

| Figure | Value |
|---|---|
| Die width | 300.672 um |
| Die height | 187.920 um |
| Die area | 56,502.3 um2 (core 297.216 x 185.760 um, 55,210.8 um2) |

## Use

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts' asap7 platform (`$FLOW_HOME`, whose KLayout merge script and technology template the stream-out uses at run time), Verilator, Icarus Verilog, KLayout and Python 3.

The test command, which CI runs from a clean checkout, is:

    make ci

It runs `signoff run signoff/fossano_onu.toml --only lock,design,bench,coverage,mutants`, the model's self-test, the four-state reset check, the white-box latency check, the bench runs with the queue take checker, and the flow through global placement with the floorplan and scan check and `signoff run --early` on the placed database.

`make signoff` rebuilds every stage from a clean checkout to GDS (synth, floorplan, pdn, global, place, cts, grt, route, extract, clock slew, eco, final, gds), runs the whole `signoff run`, writes the table of checks and figures, runs the project's own checks on the routed design (`make own-checks`), and writes and checks the views for the top (`make views`, described in the integration notes under Views for the top). On r18 the stages to GDS took 2 h 47 min at 8 threads, of which 93 minutes in detailed routing (46 GB), 5.5 minutes in the ECO and 11 minutes in its route; sign-off's checks took about 100 minutes on earlier runs, its rtl check the longest. scripts/stage_times.py sums the build's stage times and fails over 5 hours or 40 GB; the sign-off run's own time and the machine's memory in use during it go to logs/14_signoff.time. Each stage is also a target of its own and saves a database under build/; a stage is redone when the content of its scripts or inputs changes (stamps under build/), not their dates. The final views come from the ECO's database (6_eco); `FINAL_FROM=5_route` takes them from the router's instead.

Other targets: `make cases` (regenerates tests/cases from the Python model), `make check-xprop`, `make check-vt`, `make check-clocks`, `make check-clocks-bad` (the clock report on faulty SDCs, which it must reject), `make check-scan`, `make check-latency`, `make prove-mutants` (proofs of the mutant check's survivors, runs/mutants.rst), `make check-queue-takes` and `make check-empty-take-bad` (the bench with a checker of the framer's takes, and a forced take of an empty queue that it must reject), `make image` and `make image-route` (layout pictures), `make route-probe` (the router's memory on a global-routed database up to a share of its first iteration, runs/router_memory.rst), and `make timing-summary` and `make latency-page`, which write doc/timing_summary.rst and doc/latency.rst from a finished sign-off run (`RUN` names the run and `COMMIT` its commit; `make timing-summary-bad` and `make latency-page-bad` show both scripts rejecting a damaged run).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; kit cells only in the six wrappers |
| tb/ | the port-level bench run by sign-off, the queue take checker that only `make check-queue-takes` binds in, and simulation models of the macros (tb/models) |
| model/ | the Python reference model and the generator of tests/cases |
| tests/ | generated cases, unit tests per unit, model self-test, white-box latency, four-state and scan checks |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis, scan, floorplan, power grid, placement, clock trunk and trees, routing, ECO and final-view scripts |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, and the generated timing summary and latency pages |
| runs/ | run table, run records and the layout picture |

## Open items

signoff/pending lists the items that are open today, each with its figure and cause. The design-review findings and the test that covers each are in doc/design_review.rst.
