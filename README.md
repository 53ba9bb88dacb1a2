# Fossano-ONU

Fossano-ONU is the 10G/1G EPON ONU MAC of a fiber access SoC, in the ASAP7 kit at 1.0625 GHz. It sits between the SerDes (east edge) and the packet switch (west edge). Downstream it locks on 64b/66b blocks at 10.3125 Gb/s, decodes RS(255,223) FEC on 248-octet codewords (or bypasses it), filters eight LLIDs, checks CRC-8 and CRC-32 and delivers data frames on a 16-bit UNI stream, with MPCP frames to its own engine and OAM frames to a mailbox on the register port. Upstream it buffers frames in a 32 KB buffer of 16 banks and sends them in bursts at the times the OLT grants, with the REPORT, at 10 Gb/s with FEC or at 1 Gb/s with 8b/10b. The core runs on a planned trunk with four regional clock gates.

![Routed layout](runs/fossano_onu_route.png)

The picture is the routed run r17 before any ECO (runs/r17.rst): the 16 banks in mirrored pairs in the middle, the descriptor RAMs at the west end of the array and the codeword RAM at its east end; the supply mesh above M7 is hidden. The detailed placement of the same run is in runs/fossano_onu_place.png.

## Status

The design is not signed off. The RTL is frozen at commit 57a8180 (see below). The last whole sign-off run is still that of run r15 (runs/signoff_r15.rst, figures in runs/signoff.csv, every check in runs/signoff_r15.csv): SIGNOFF FAIL, with 18 checks passing and gatesim, rtl, crossings, routing, drc, slack, clocks, electrical, power and ir open, and a second run of the layout and timing checks on its ECO's views (runs/signoff_r15_eco.csv). Since then the causes have been worked in the scripts, each judged before detailed routing or on r15's routed views, and two new runs have been made. r16b is r16's tree globally routed with per-layer adjustments and routed clean in seven iterations (runs/route_layers.rst); its ECO route, which now holds the untouched wiring fixed, took 9.7 minutes and 15.1 GB instead of an hour and 43.6 GB (runs/eco_route.rst), and sign-off's rtl check on it finds 192 registers that differ, down from 4,278. r17 is the first run of the reworked power grid, the scan_en and test_mode trees, the split trunk taps with their balance on global routing and the moved enable inverters, routed clean in seven iterations and 1 h 59 min (runs/r17.rst); it has not been through its ECO or sign-off. No whole `make signoff` has run in one piece on this commit, so the 5-hour target for it is not shown. CI passes on a clean checkout. signoff/pending lists every open item with its figure and cause.

Function figures come from the frozen RTL with this commit's bench. Layout figures name their run: r15 (runs/freeze.rst) and its ECO as recorded, r16b with the global-route and route scripts of commit 7f3fde0 on r16's tree and the ECO of commit 94b20c1, and r17 with commit b5ed3dc from a clean build. The SLVT clock cells of this commit (runs/clock_slvt.rst) have been measured only by swapping them into r15's routed views and by a trial of the clock stage; no run has built them.

| Target | Required | Measured | Source |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | FAIL: 18 checks pass, 10 fail (r15); on the ECO's views 17 pass, 5 fail, goals error (bench left out) | runs/signoff_r15.rst, runs/eco_r15.rst |
| Bench runs (11) | all pass | 11 of 11 | `signoff run --only bench` (CI), this commit's bench |
| Gate-level runs, synthesized and final netlist | all pass | 22 of 22 (r15 after its ECO); 0 of 22 before the bench fix | sign-off gatesim, runs/signoff_r15_eco.csv |
| Line and branch coverage | at least 90% each | 98.0% of lines, 97.6% of branches | `signoff run --only coverage`, runs/coverage.rst |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20; the three survivors proved equal on their units, one under an assumption on the framer that every bench case meets | `signoff run --only mutants` (CI), `make prove-mutants`, `make check-queue-takes` (CI), runs/mutants.rst |
| Throughput, UNI words a cycle into an empty buffer | at least 1.0 | 1.00 | bench run workload |
| Downstream latency, bypass | constant, at most 12 cycles | 8 for every frame | bench and scripts/check_latency.py |
| Downstream latency, FEC on | constant, at most 300 cycles | 280 for every frame | bench and scripts/check_latency.py |
| Grant match to transmit crossing | at most 6 cycles, equal for every queue | 6 for every burst | bench and scripts/check_latency.py |
| Four-state reset check | no unknown control output | pass | scripts/check_xprop.py |
| Setup WNS, SS 0.63 V 100 C, 5% OCV | met | r15: clk_core -7.7 ps routed, -3.5 ps on 4 endpoints after the ECO (sign-off); TT +171 ps, FF +255 ps; shift +5.2 ns. r16b routed, own extraction: -1.2 ps. r17 at global route -32.6 ps (167 endpoints), routed on own extraction -9.7 ps (3 endpoints) before any ECO | sign-off slack (r15), stage reports (r16b, r17) |
| Hold WNS, every corner | met | r15 after the ECO: -5.5 / -5.6 / -6.0 ps at SS / TT / FF on one scan path. r16b routed, own extraction: -8.4 ps. r17 routed, own extraction, before any ECO: -6.8 ps on 18 endpoints | sign-off slack (r15), stage reports |
| Clock pin slew at TT | at most 60 ps | 62.2 ps on 2 flops (r15 after the ECO, sign-off); 64.6 ps below two bqm leaf buffers (r17 routed, flow/clock_slew.tcl, before the ECO's upsizing) | sign-off clocks, flow/clock_slew.tcl |
| Slew, capacitance, fanout | Liberty and SDC limits | r15 after the ECO: 1 pin at SS and 5 at FF over 320 ps (scan-enable nets). The scan_en and test_mode trees built at placement since keep every pin under 200 ps at global route | sign-off electrical (r15), runs/scan_enable.rst |
| DRC (kit deck, rules that stock blocks keep) | none | r15 after the ECO: 205 (M6.W.2, the old grid's stacked vias). The grid's stacks are split and the grid reworked since; the deck finds nothing on a window of the new grid alone | sign-off drc (r15), runs/pdn_vias.rst, runs/pdn_ir.rst |
| Routing rules, opens, shorts; LVS | none; pass | 6 Rect Only markers routed, 0 after the ECO; LVS pass | sign-off routing, lvs |
| Antenna | none | 0 (the kit states no rules) | flow/final.tcl |
| Static IR drop per rail | at most 2% | r15: VDD 7.83%, VSS 3.57% at the codeword RAM. The reworked grid on r15's routed wires: VDD 0.78%, VSS 0.82% | sign-off ir (r15; reworked grid, runs/pdn_ir.rst) |
| Power at TT, workload | (no bar) | 155.2 mW, of which 110.7 mW in the macros | sign-off power, r15 after its ECO |
| Die and utilization at the floorplan | 1.6:1, 54% | 300.672 x 187.920 um (56,502 um2), 54.06% | run r15 |
| Utilization, final | (no bar) | 55.9% | sign-off placement, r15 after its ECO |
| Global-route overflow | none | none | runs r14 to r17 |
| Cells | about 50,000 (estimate), at most 150,000 by the size check | 126,657 synthesized, 129,683 placed | sign-off size and placement, r15 after its ECO |
| Gated share of clk_core flops | at least 70% | 88.1% | scripts/report_clocks.py, routed r15 after its ECO |
| Regional gate enables | setup met, no exception | r17 routed (own extraction): worst setup slack 267.5 ps at SS (bqm), 453.3 ps at TT, 559.9 ps at FF, no exception; r16's tree had 13.8 ps (fec) before the enable inverters moved | scripts/report_clocks.py, runs/gate_enable_slack.rst |
| Gate clock-pin arrivals | within 25 ps | 0.7 to 0.8 ps apart (r15 routed), 1.9 to 2.0 ps (r17 routed, own extraction) | scripts/report_clocks.py |
| Insertion delay, every clock and corner | at most 350 ps | missed at SS: clk_core 388 to 418 ps (r15 routed), 393 to 405 ps (r17 routed, own extraction); 330 to 356 ps with SLVT clock cells swapped into r15; TT and FF meet; other clocks at most 227 ps | scripts/report_clocks.py, runs/clock_slvt.rst |
| Skew, every clock and corner | at most 80 ps | clk_core 93.0 ps at SS on r15 (missed); r17 routed (own extraction) 64.1 ps at SS, 40.9 ps at TT, 33.8 ps at FF | scripts/report_clocks.py, runs/r17.rst |
| SLVT share | at most 32% | 0% (r15, r17); the clock cells that the flow now builds in SLVT made 2.04% when swapped into r15 | scripts/report_vt.py, runs/clock_slvt.rst |
| Scan shift through every chain | pass | pass: 16 chains, 18,388 flops, 1,392 shift cycles | scripts/check_scan.py, routed r15 after its ECO |
| Run time and memory of `make signoff` | at most 5 h and 40 GB | not measured in one piece; detailed route 2 h 14 min and 42.1 GB at 8 threads (r16b, beside other work), ECO route 9.7 min and 15.1 GB | runs/route_layers.rst, runs/eco_route.rst |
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

`make signoff` rebuilds every stage from a clean checkout to GDS (synth, floorplan, pdn, global, place, cts, grt, route, extract, clock slew, eco, final, gds), runs the whole `signoff run`, writes the table of checks and figures, runs the project's own checks on the routed design (`make own-checks`), and writes and checks the views for the top (`make views`, described in the integration notes under Views for the top). It has not yet run in one piece on this commit. From the stages of r17 and r16b on this machine: about 45 minutes to the start of detailed routing, about two hours in detailed routing at 8 threads (42 GB), about 30 minutes for extraction, the ECO and its route, 10 minutes for the final views, and about 100 minutes for sign-off, whose rtl check is the longest. scripts/stage_times.py sums the build's stage times and fails over 5 hours or 40 GB; the sign-off run's own time and the machine's memory in use during it go to logs/14_signoff.time. Each stage is also a target of its own and saves a database under build/; a stage is redone when the content of its scripts or inputs changes (stamps under build/), not their dates. The final views come from the ECO's database (6_eco); `FINAL_FROM=5_route` takes them from the router's instead.

Other targets: `make cases` (regenerates tests/cases from the Python model), `make check-xprop`, `make check-vt`, `make check-clocks`, `make check-clocks-bad` (the clock report on faulty SDCs, which it must reject), `make check-scan`, `make check-latency`, `make prove-mutants` (proofs of the mutant check's survivors, runs/mutants.rst), `make check-queue-takes` and `make check-empty-take-bad` (the bench with a checker of the framer's takes, and a forced take of an empty queue that it must reject), `make image` and `make image-route` (layout pictures), and `make timing-summary` and `make latency-page`, which write doc/timing_summary.rst and doc/latency.rst from a finished sign-off run (`RUN` names the run and `COMMIT` its commit; `make timing-summary-bad` and `make latency-page-bad` show both scripts rejecting a damaged run).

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
