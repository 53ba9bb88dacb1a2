# Fossano-ONU

Fossano-ONU is the 10G/1G EPON ONU MAC of a fiber access SoC, in the ASAP7 kit at 1.0625 GHz. It sits between the SerDes (east edge) and the packet switch (west edge). Downstream it locks on 64b/66b blocks at 10.3125 Gb/s, decodes RS(255,223) FEC on 248-octet codewords (or bypasses it), filters eight LLIDs, checks CRC-8 and CRC-32 and delivers data frames on a 16-bit UNI stream, with MPCP frames to its own engine and OAM frames to a mailbox on the register port. Upstream it buffers frames in a 32 KB buffer of 16 banks and sends them in bursts at the times the OLT grants, with the REPORT, at 10 Gb/s with FEC or at 1 Gb/s with 8b/10b. The core runs on a planned trunk with four regional clock gates.

![Routed layout](runs/fossano_onu_route.png)

The picture is the final layout of run r33 after its ECO and hold round (runs/r33.rst, drawn by flow/image.tcl from its final database): the 16 banks in mirrored pairs in the middle, the descriptor RAMs at the west end of the array and the codeword RAM at its east end; the supply mesh above M7 is hidden. The routed clk_core trunk of the same run is in runs/fossano_onu_trunk.png (doc/clock_trunk.rst), and the detailed placement of an earlier run in runs/fossano_onu_place.png.

## Status

**This commit is not signed off.** Its RTL repairs six defects of the frozen RTL (57a8180): a burst's frames now stay queued until the burst has left the line, so rst_tx_n loses none; the REPORT is assembled fast enough for the 10G line at every SYNC_LENGTH; the REGISTER_ACK takes the same fit test as every other frame; a grant whose start passed before its GATE is discarded and counted, while a start that a correction carries local time across starts three cycles after the commit with the upstream regions clocked; MPCPDUs of any length but 64 octets are discarded; US_FRAMES_SENT adds whole burst counts. The constraints now derate the memories' own setup and hold checks by 10%, and scripts/report_clocks.py counts the 20 macro clock pins in insertion and skew. The bench has a test for each repair (twelve runs, all pass on this RTL), and CI passes on a clean checkout.

The layout of this RTL is run r37 (runs/r37.rst): `make signoff RUN=r37` at commit f7f9285, the last commit that changes a flow input; the commits after it change the bench, the model, the proofs, scripts/check_floorplan.py's reporting, signoff/pending, the documents and the records. r37 gave **SIGNOFF FAIL**: 26 checks pass, setup misses by 6.19 ps at SS on two endpoints in the REPORT assembly, and sign-off's routing check finds one M2 Corner_Spacing marker. The project's clock report on r37 meets insertion (343.3 ps at SS; latest macro clock pin 296.2 ps) but misses skew at SS and TT (96.8 and 83.5 ps against 80), because the flops of the tap that drives 13 bank clock pins took no delay buffer. The repaired netlist starts at 55.67% utilization in the outline fixed at RTL freeze (the die cannot grow under the locked die-area limit), and the router needed more than this machine's 48 GB (a 24 GB swap file was added outside the repository). Every miss stands in signoff/pending with its figure; no ECO has been run on r37 for them.

Release 1.0 (the tag v1.0) remains the last signed-off layout: run r33 of commit 91138a1, SIGNOFF PASS, on the RTL before these repairs (runs/r33.rst, runs/release.rst). The table below gives r37's figures where r37 measured them and says so; the other layout figures, and doc/timing_summary.rst and doc/latency.rst, are r33's and describe the unrepaired RTL.

| Target | Required | Measured | Source |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | r37: SIGNOFF FAIL, 26 passed, slack and routing failed (r33, before the repairs: SIGNOFF PASS) | runs/r37.rst, runs/r37/signoff.txt, runs/signoff_r37.csv |
| Bench runs (12) | all pass | 12 of 12 | `signoff run --only bench` (CI), this commit's bench |
| Gate-level runs, synthesized and final netlist | all pass | 22 of 22 (r33; 44 runs of each netlist from four start states) | sign-off gatesim, doc/latency.rst |
| Line and branch coverage | at least 90% each | 98.0% of lines, 97.6% of branches | `signoff run --only coverage`, runs/coverage.rst |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 (survivors 6, 96 and 107); `make prove-mutants` proves 6 equal on its unit, 96 and 107 are undecided, and `make prove-take-guard` is unproved on the current RTL (signoff/pending, mutant_survivors) | `signoff run --only mutants` (CI), runs/mutants.rst |
| Throughput, UNI words a cycle into an empty buffer | at least 1.0 | 1.00 | bench run workload |
| Downstream latency, bypass | constant, at most 12 cycles | 8 for every frame, on RTL and both netlists (r33) | doc/latency.rst, scripts/check_latency.py |
| Downstream latency, FEC on | constant, at most 300 cycles | 280 for every frame, on RTL and both netlists (r33) | doc/latency.rst, scripts/check_latency.py |
| Grant match to transmit crossing | at most 6 cycles, equal for every queue | 6 for every burst | bench and scripts/check_latency.py |
| Four-state reset check | no unknown control output | pass (r33 build) | scripts/check_xprop.py |
| Setup WNS, SS 0.63 V 100 C, 5% OCV | met | r37: -6.19 ps at SS (func), 2 endpoints, missed (r33: +7.51 ps) | sign-off slack, runs/r37/signoff.txt |
| Hold WNS, every corner | met | r37: +9.61 ps at FF, both modes | sign-off slack, runs/signoff_r37.csv |
| Clock pin slew at TT | at most 60 ps | r33 on sign-off's TT parasitics: flop clock pins at most 20.7 ps, macro clock pins at most 45.2 ps; sign-off clocks passes | sign-off clocks, scripts/report_clocks.py (runs/r33/clocks_TT.txt) |
| Slew, capacitance, fanout | Liberty and SDC limits | r33: met (sign-off electrical 13 of 13) | sign-off electrical, runs/r33/signoff.txt |
| DRC (kit deck, rules that stock blocks keep) | none | r33: none in the deck's sample of 118 of 589 windows | sign-off drc, runs/r33/signoff.txt |
| Routing rules, opens, shorts; LVS | none; pass | r33: 0 router markers after the second held ECO round and after the hold round; sign-off routing and lvs pass | sign-off routing and lvs, runs/r33/eco_route.txt |
| Antenna | none | 0 on r33 (flow/final.tcl; the kit states no rules, sign-off antenna n/a) | flow/final.tcl |
| Static IR drop per rail | at most 2% | r37: 1.08% | sign-off ir, runs/signoff_r37.csv |
| Power at TT, workload | (no bar) | r33: 160.2 mW, of which 110.7 mW in the macros | sign-off power, runs/signoff_r33.csv |
| Die and utilization at the floorplan | 1.6:1, 54% | 300.672 x 187.920 um (56,502 um2, fixed at RTL freeze); 55.67% for the repaired netlist, missed (signoff/pending, floorplan_utilization) | scripts/check_floorplan.py |
| Utilization, final | (no bar) | 56.0% (r33 sign-off) | runs/signoff_r33.csv |
| Global-route overflow | none | none (r33, 24.4% of the resources in use) | logs of r33's grt stage |
| Cells | about 50,000 (estimate), at most 150,000 by the size check | 125,365 synthesized, 129,629 placed (r33) | sign-off size and placement, runs/signoff_r33.csv |
| Gated share of clk_core flops | at least 70% | 88.8% (r37) | scripts/report_clocks.py, runs/r37/clocks_TT.txt |
| Regional gate enables | setup met, no exception | r33 on sign-off's parasitics: worst setup slack 327.7 ps at SS (bqm), at least 589.7 ps at FF, no exception | scripts/report_clocks.py, runs/r33/clocks_SS.txt |
| Gate clock-pin arrivals | within 25 ps | 1.7 ps apart at SS (r33, sign-off parasitics) | scripts/report_clocks.py, runs/r33/clocks_SS.txt |
| Insertion delay, every clock and corner | at most 350 ps | r37, flop and macro clock pins: clk_core 343.3 ps at SS (macro pins at most 296.2 ps), 275.3 at TT, 241.8 at FF | scripts/report_clocks.py, runs/r37/clocks_*.txt |
| Skew, every clock and corner | at most 80 ps | r37, flop and macro clock pins: clk_core 96.8 / 83.5 / 78.1 ps at SS / TT / FF, missed at SS and TT | scripts/report_clocks.py, runs/r37/clocks_*.txt |
| SLVT share | at most 32% | 2.22% (r37) | scripts/report_vt.py, runs/r37/vt.txt |
| Scan shift through every chain | pass | pass: 16 chains, 18,579 flops, 1,407 shift cycles (r33 final database) | scripts/check_scan.py, runs/r33.rst |
| Run time and memory of `make signoff` | at most 5 h and 40 GB | r37: 220.6 min with sign-off (met); the router was killed at 48.9 GB and finished with swap (missed) | runs/r37/stage_times.txt, runs/r37.rst |
| Views for the top (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) | checked | r33, built by `make signoff` from its final database and sign-off's parasitics, each Liberty view in a session of its own corner: LEF pins, supply pins and obstructions pass; the netlist view is the one that LVS passed; Liberty within 31.8 ps of flat port slacks at SS and FF (margin 45 ps) | `make views`, runs/r33/views_comparison.txt, doc/integration.rst |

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

`make signoff` rebuilds every stage from a clean checkout to GDS (synth, floorplan, pdn, global, place, cts, grt, route, extract, clock slew, eco, hold, final, gds), runs the whole `signoff run`, writes the table of checks and figures, runs the project's own checks on the routed design (`make own-checks`), and writes and checks the views for the top (`make views`, described in the integration notes under Views for the top). On r33 (this machine) the stages to GDS took 166.3 minutes, of which 47.4 in detailed routing on 14 threads (46.4 GB), 37.9 in the global-route stage, 10.1 in the two ECO rounds and 34.6 in their routes, and the whole sign-off run 36.9 minutes (runs/r33/stage_times.txt). scripts/stage_times.py sums the build's stage times and fails over 5 hours or 40 GB; the sign-off run's own time and the machine's memory in use during it go to logs/14_signoff.time. Each stage is also a target of its own and saves a database under build/; a stage is redone when the content of its scripts or inputs changes (stamps under build/), not their dates. The ECO has two rounds: eco times the routed database on its SPEF and repairs design, setup and hold; hold extracts the ECO-routed database again and repairs the endpoints left under 10 ps of hold slack, with the nets that it changes estimated anew (flow/eco_hold.tcl, runs/eco_hold.rst). The final views come from the hold round's database (6_hold); `FINAL_FROM=6_eco` takes them from the first round's and `FINAL_FROM=5_route` from the router's instead.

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
