# Fossano-ONU

Fossano-ONU is the 10G/1G EPON ONU MAC of a fiber access SoC, in the ASAP7 kit at 1.0625 GHz. It sits between the SerDes (east edge) and the packet switch (west edge). Downstream it locks on 64b/66b blocks at 10.3125 Gb/s, decodes RS(255,223) FEC on 248-octet codewords (or bypasses it), filters eight LLIDs, checks CRC-8 and CRC-32 and delivers data frames on a 16-bit UNI stream, with MPCP frames to its own engine and OAM frames to a mailbox on the register port. Upstream it buffers frames in a 32 KB buffer of 16 banks and sends them in bursts at the times the OLT grants, with the REPORT, at 10 Gb/s with FEC or at 1 Gb/s with 8b/10b. The core runs on a planned trunk with four regional clock gates.

![Routed layout](runs/fossano_onu_route.png)

The picture is the final layout of run r29 after its ECO (runs/r29.rst, drawn by flow/image.tcl from its final database): the 16 banks in mirrored pairs in the middle, the descriptor RAMs at the west end of the array and the codeword RAM at its east end; the supply mesh above M7 is hidden. The routed clk_core trunk of the same run is in runs/fossano_onu_trunk.png (doc/clock_trunk.rst), and the detailed placement of an earlier run in runs/fossano_onu_place.png.

## Status

The block is not signed off at this commit, and release 1.0 is not made. Run r32 (runs/r32.rst) gave **SIGNOFF PASS**: 28 checks pass in both modes (func and shift), with setup +6.04 ps and hold +4.19 ps at their worst corners. It is `make signoff RUN=r32` in a fresh clone from an empty build folder, but not one clean run of one commit: synthesis to the clock-slew step ran at 279f62f, the first ECO round at 786d7e2, and its last hold round (commit 1c6e1c4) ran in a copy of its build (trial h32) whose results were copied back before the stream-out; the flow of those stages is that of commit 1c6e1c4. Two of the project's own targets are missed on r32: clk_core insertion at SS reaches 358.6 ps in region bqm against 350 ps (scripts/report_clocks.py on sign-off's parasitics), and the router peaked at 45.8 GB against 40 GB (signoff/pending, run_time), so `make signoff` ends with exit 1. Synthesis did not repeat between r29 and r32 (the order of 411 assignment buffers), which changed the placement; this commit's synthesis names those buffers in a fixed order (runs/r32.rst), so a whole run of it will differ from r32 from placement on. Release 1.0 needs one commit whose `make signoff` from an empty build folder passes, then `signoff run --release` on that build. The RTL is frozen at commit 57a8180 (see below). CI passes on a clean checkout. signoff/pending lists every open item with its figure and cause.

Function figures come from the frozen RTL with this commit's bench. Layout figures name their run: r32 for sign-off, timing and clocks (runs/r32/signoff.txt, runs/signoff_r32.csv, the record in runs/signoff.csv), r29 for the pictures, the views comparison and the pages under doc/ that were generated from it, and r15 where neither has measured a figure.

| Target | Required | Measured | Source |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | r32: SIGNOFF PASS, 28 of 28 (stages at four commits, last hold round in a copy of its build; `--release` not run); r29: SIGNOFF FAIL on hold at FF | runs/r32.rst, runs/signoff_r32.csv |
| Bench runs (11) | all pass | 11 of 11 | `signoff run --only bench` (CI), this commit's bench |
| Gate-level runs, synthesized and final netlist | all pass | 22 of 22 (r29) | sign-off gatesim, runs/signoff_r29.csv |
| Line and branch coverage | at least 90% each | 98.0% of lines, 97.6% of branches | `signoff run --only coverage`, runs/coverage.rst |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20; the three survivors proved equal on their units, one under the framer's take guard, which is proved in turn under the assumption that no queue reaches 1023 frames (not checked) | `signoff run --only mutants` (CI), `make prove-mutants`, `make prove-take-guard`, `make check-queue-takes` (CI), runs/mutants.rst |
| Throughput, UNI words a cycle into an empty buffer | at least 1.0 | 1.00 | bench run workload |
| Downstream latency, bypass | constant, at most 12 cycles | 8 for every frame | bench and scripts/check_latency.py |
| Downstream latency, FEC on | constant, at most 300 cycles | 280 for every frame | bench and scripts/check_latency.py |
| Grant match to transmit crossing | at most 6 cycles, equal for every queue | 6 for every burst | bench and scripts/check_latency.py |
| Four-state reset check | no unknown control output | pass | scripts/check_xprop.py |
| Setup WNS, SS 0.63 V 100 C, 5% OCV | met | r32 sign-off: +6.04 ps at the worst corner (SS); r29: +4.99 ps | sign-off slack, runs/r32.rst |
| Hold WNS, every corner | met | r32 sign-off: +4.19 ps at the worst corner, both modes; r29 missed by 8.98 ps at FF before the hold round existed | sign-off slack, runs/r32.rst, runs/eco_hold.rst |
| Clock pin slew at TT | at most 60 ps | r29 on sign-off's TT parasitics: flop clock pins at most 22.4 ps, macro clock pins at most 46.2 ps; sign-off clocks passes | sign-off clocks, scripts/report_clocks.py (runs/r29/clocks_TT.txt) |
| Slew, capacitance, fanout | Liberty and SDC limits | r29: met (sign-off electrical 13 of 13) | sign-off electrical, runs/r29.rst |
| DRC (kit deck, rules that stock blocks keep) | none | r29: none in the deck's sample of 118 of 589 windows | sign-off drc, runs/r29/signoff.txt |
| Routing rules, opens, shorts; LVS | none; pass | r29: 0 router markers after the second held ECO round; sign-off routing and lvs pass | sign-off routing and lvs, runs/r29.rst |
| Antenna | none | 0 on r29 (flow/final.tcl; the kit states no rules, sign-off antenna n/a) | flow/final.tcl |
| Static IR drop per rail | at most 2% | r32: 1.04% (7.25 mV) on the worse rail | sign-off ir, runs/signoff_r32.csv |
| Power at TT, workload | (no bar) | r29: 160.3 mW, of which 110.7 mW in the macros | sign-off power, runs/signoff_r29.csv |
| Die and utilization at the floorplan | 1.6:1, 54% | 300.672 x 187.920 um (56,502 um2), 54.06% | run r15 |
| Utilization, final | (no bar) | 55.9% (r29 sign-off) | runs/signoff_r29.csv |
| Global-route overflow | none | none (r29, 24.4% of the resources in use) | logs of r29's grt stage |
| Cells | about 50,000 (estimate), at most 150,000 by the size check | 125,365 synthesized, 128,629 placed (r29) | sign-off size and placement, runs/signoff_r29.csv |
| Gated share of clk_core flops | at least 70% | 88.0% (r29) | scripts/report_clocks.py, runs/r29/clocks_TT.txt |
| Regional gate enables | setup met, no exception | r29 on sign-off's parasitics: worst setup slack 321.4 ps at SS (usfr), at least 580.1 ps at FF, no exception | scripts/report_clocks.py, runs/r29/clocks_SS.txt |
| Gate clock-pin arrivals | within 25 ps | 0.9 ps apart at SS (r29, sign-off parasitics) | scripts/report_clocks.py, runs/r29 |
| Insertion delay, every clock and corner | at most 350 ps | **missed** on r32: clk_core 358.6 ps at SS in region bqm (285.5 at TT, 248.5 at FF); other clocks at most 188.9 ps; r29 met it (338.7 ps) | scripts/report_clocks.py, runs/r32/clocks_SS.txt |
| Skew, every clock and corner | at most 80 ps | r32 on sign-off's parasitics: clk_core 73.0 / 60.7 / 55.0 ps at SS / TT / FF | scripts/report_clocks.py, runs/r32 |
| SLVT share | at most 32% | 2.20% (r29, the clock network) | scripts/report_vt.py, runs/r29/vt.txt |
| Scan shift through every chain | pass | pass: 16 chains, 18,579 flops, 1,407 shift cycles (r29 final database) | scripts/check_scan.py, runs/r29.rst |
| Run time and memory of `make signoff` | at most 5 h and 40 GB | r32: 170.0 min with sign-off (met); router 45.8 GB (missed, signoff/pending run_time) | runs/r32/stage_times.txt, runs/router_memory.rst |
| Views for the top (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) | checked | r29, built by `make signoff` from its final database and sign-off's parasitics, each Liberty view in a session of its own corner: LEF pins, supply pins and obstructions pass; the netlist view is the one that LVS passed; Liberty within 45 ps of flat port slacks at SS and FF | `make views`, runs/r29.rst, runs/views.rst |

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

`make signoff` rebuilds every stage from a clean checkout to GDS (synth, floorplan, pdn, global, place, cts, grt, route, extract, clock slew, eco, hold, final, gds), runs the whole `signoff run`, writes the table of checks and figures, runs the project's own checks on the routed design (`make own-checks`), and writes and checks the views for the top (`make views`, described in the integration notes under Views for the top). On r29 (this machine) the stages to GDS took 125.2 minutes, of which 51.8 in detailed routing on 14 threads (46.0 GB), 4.7 in the ECO and 26.4 in its route (two held rounds), and the whole sign-off run 32.0 minutes. scripts/stage_times.py sums the build's stage times and fails over 5 hours or 40 GB; the sign-off run's own time and the machine's memory in use during it go to logs/14_signoff.time. Each stage is also a target of its own and saves a database under build/; a stage is redone when the content of its scripts or inputs changes (stamps under build/), not their dates. The ECO has two rounds: eco times the routed database on its SPEF and repairs design, setup and hold; hold extracts the ECO-routed database again and repairs the endpoints left under 10 ps of hold slack, with the nets that it changes estimated anew (flow/eco_hold.tcl, runs/eco_hold.rst). The final views come from the hold round's database (6_hold); `FINAL_FROM=6_eco` takes them from the first round's and `FINAL_FROM=5_route` from the router's instead.

Other targets: `make cases` (regenerates tests/cases from the Python model), `make check-xprop`, `make check-vt`, `make check-clocks`, `make check-clocks-bad` (the clock report on faulty SDCs, which it must reject), `make check-scan`, `make check-latency`, `make prove-mutants` (proofs of the mutant check's survivors, runs/mutants.rst), `make prove-take-guard` (the proof of the framer's take guard that one of them assumes, with its controls), `make check-queue-takes` and `make check-empty-take-bad` (the bench with a checker of the framer's takes, and a forced take of an empty queue that it must reject), `make image`, `make image-route` and `make trunk-image` (layout pictures, the last of the routed clk_core trunk), `make route-probe` (the router's memory on a global-routed database up to a share of its first iteration, runs/router_memory.rst), and `make timing-summary` and `make latency-page`, which write doc/timing_summary.rst and doc/latency.rst from a finished sign-off run (`RUN` names the run and `COMMIT` its commit; `make timing-summary-bad` and `make latency-page-bad` show both scripts rejecting a damaged run).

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
