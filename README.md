# Fossano-ONU

Fossano-ONU is the 10G/1G EPON ONU MAC of a fiber access SoC, in the ASAP7 kit at 1.0625 GHz. It sits between the SerDes (east edge) and the packet switch (west edge). Downstream it locks on 64b/66b blocks at 10.3125 Gb/s, decodes RS(255,223) FEC on 248-octet codewords (or bypasses it), filters eight LLIDs, checks CRC-8 and CRC-32 and delivers data frames on a 16-bit UNI stream, with MPCP frames to its own engine and OAM frames to a mailbox on the register port. Upstream it buffers frames in a 32 KB buffer of 16 banks and sends them in bursts at the times the OLT grants, with the REPORT, at 10 Gb/s with FEC or at 1 Gb/s with 8b/10b. The core runs on a planned trunk with four regional clock gates.

![Routed layout](runs/fossano_onu_route.png)

The picture is the final layout of run r39 after its ECO and hold round (runs/r39.rst, drawn by flow/image.tcl from its final database): the 16 banks in mirrored pairs in the middle, the descriptor RAMs at the west end of the array and the codeword RAM at its east end; the supply mesh above M7 is hidden. The routed clk_core trunk of the same run is in runs/fossano_onu_trunk.png (doc/clock_trunk.rst), and the detailed placement of an earlier run in runs/fossano_onu_place.png.

## Status

**Run r39, the layout of this RTL, gave SIGNOFF PASS** (28 checks pass; frozen, antenna, rebuilt, levels, faults and record do not apply). The RTL repairs eight defects of the frozen RTL (57a8180): a burst's frames stay queued until the burst has left the line, so rst_tx_n loses none; the REPORT is assembled fast enough for the 10G line at every SYNC_LENGTH; the REGISTER_ACK takes the same fit test as every other frame; a grant whose start passed before its GATE is discarded and counted, while a start that a correction carries local time across starts three cycles after the commit with the upstream regions clocked; MPCPDUs of any length but 64 octets are discarded; US_FRAMES_SENT adds whole burst counts; a REPORT tracker that reaches the whole queue in the cycle of the trackers' 1024-cycle sweep is no longer left waiting for a walk that never comes, which stopped the REPORT and every later burst; and the downstream elastic buffer cuts a frame only when a word would be the 33rd to wait, not when 32 wait. The REPORT quotient is now two registered partial products, which took its assembly off the critical path. The constraints derate the memories' own setup and hold checks by 10%, and scripts/report_clocks.py counts the 20 macro clock pins in insertion and skew. The bench has a test for each repair (twelve runs, all pass on this RTL).

The outline is fixed again at 54% of the repaired netlist, under the die-area limit of the specification: a core of 699 rows of 5,592 sites, die 305.424 x 190.890 um, 53.94% at the floorplan (runs/freeze.rst). Run r39 (runs/r39.rst) is `make signoff RUN=r39` at commit 6d578f1, in a build that held the stages of r38 (runs/r38.rst, stages at cf08e58): 6d578f1 changes only the ECO stage's script against their inputs, so synthesis, placement, the tree, global and detailed routing and extraction are r38's, and the ECO stage and every step after it, sign-off included, ran again. `make signoff` from a clean checkout of this commit runs every stage from the start. The figures below are r39's unless a row names another run. The commits after 6d578f1 change documents, records, comment lines of flow/eco.tcl and scripts/stage_times.py; `bash .ci/run` passed on a clean clone of aa0f3b1 (runs/ci_rehearsal.rst), and the later commits change nothing that CI runs.

Open, with figures in signoff/pending: the detailed router's memory is past the 40 GB target and needs a swap file outside the repository (the run-time row below); mutant survivors 96 and 107 are not decided by proof; and two flow notes (eco_access, scan_port_net).

Release 1.0 (the tag v1.0) is run r33 of commit 91138a1, on the RTL before these repairs (runs/r33.rst, runs/release.rst); r39 is not tagged as a release.

| Target | Required | Measured | Source |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | r39: SIGNOFF PASS, 28 passed | runs/r39.rst, runs/r39/signoff.txt, runs/signoff_r39.csv |
| Bench runs (12) | all pass | 12 of 12 | `signoff run --only bench` (CI), this commit's bench |
| Gate-level runs, synthesized and final netlist | all pass | 24 of 24 (r39; 48 runs of each netlist from four start states) | sign-off gatesim, doc/latency.rst |
| Line and branch coverage | at least 90% each | 98.0% of lines, 97.6% of branches | `signoff run --only coverage`, runs/coverage.rst |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 (survivors 6, 96 and 107); `make prove-mutants` proves 6 equal on the current onu_us_report, 96 and 107 are undecided, and `make prove-take-guard` is unproved on the current RTL (signoff/pending, mutant_survivors) | `signoff run --only mutants` (CI, r39), runs/mutants.rst |
| Throughput, UNI words a cycle into an empty buffer | at least 1.0 | 1.00 | bench run workload |
| Downstream latency, bypass | constant, at most 12 cycles | 8 for every frame, on RTL and both netlists (r39) | doc/latency.rst, scripts/check_latency.py |
| Downstream latency, FEC on | constant, at most 300 cycles | 280 for every frame, on RTL and both netlists (r39) | doc/latency.rst, scripts/check_latency.py |
| Grant match to transmit crossing | at most 6 cycles, equal for every queue | 6 for every burst | bench and scripts/check_latency.py |
| Four-state reset check | no unknown control output | pass (2,821 core cycles, r39's make signoff) | scripts/check_xprop.py |
| Setup WNS, SS 0.63 V 100 C, 5% OCV | met | r39: +5.11 ps at SS (func), shift +5,089 ps | sign-off slack, runs/r39/signoff.txt, doc/timing_summary.rst |
| Hold WNS, every corner | met | r39: +5.67 ps at FF, both modes | sign-off slack, runs/signoff_r39.csv |
| Clock pin slew at TT | at most 60 ps | r39 on sign-off's TT parasitics: flop clock pins at most 20.7 ps, macro clock pins at most 43.1 ps; sign-off clocks passes | sign-off clocks, scripts/report_clocks.py (runs/r39/clocks_TT.txt) |
| Slew, capacitance, fanout | Liberty and SDC limits | r39: met (sign-off electrical 13 of 13) | sign-off electrical, runs/r39/signoff.txt |
| DRC (kit deck, rules that stock blocks keep) | none | r39: none in the deck's sample of 124 of 620 windows | sign-off drc, runs/r39/signoff.txt |
| Routing rules, opens, shorts; LVS | none; pass | r39: 0 router markers after the second held ECO round and after the hold round; sign-off routing and lvs pass | sign-off routing and lvs, runs/r39/eco_route.txt |
| Antenna | none | 0 on r39 (flow/final.tcl; the kit states no rules, sign-off antenna n/a) | flow/final.tcl |
| Static IR drop per rail | at most 2% | r39: 1.25% | sign-off ir, runs/signoff_r39.csv |
| Power at TT, workload | (no bar) | r39: 162.8 mW, of which 110.7 mW in the macros | sign-off power, runs/signoff_r39.csv |
| Die and utilization at the floorplan | 1.6:1, 54% | 305.424 x 190.890 um (58,302.4 um2 against 58,303); 53.94% (r39) | scripts/check_floorplan.py |
| Utilization, final | (no bar) | 56.0% (r39 sign-off) | runs/signoff_r39.csv |
| Global-route overflow | none | none (r38's grt stage, which r39 reuses; 24.7% of the resources in use) | runs/r38.rst |
| Cells | about 50,000 (estimate), at most 150,000 by the size check | 130,826 synthesized, 135,809 placed (r39) | sign-off size and placement, runs/signoff_r39.csv |
| Gated share of clk_core flops | at least 70% | 88.8% (r39) | scripts/report_clocks.py, runs/r39/clocks_TT.txt |
| Regional gate enables | setup met, no exception | r39 on sign-off's parasitics: worst setup slack 275.3 ps at SS (dsmac), at least 554.5 ps at FF, no exception | scripts/report_clocks.py, runs/r39/clocks_SS.txt |
| Gate clock-pin arrivals | within 25 ps | 0.5 ps apart at SS (r39, sign-off parasitics) | scripts/report_clocks.py, runs/r39/clocks_SS.txt |
| Insertion delay, every clock and corner | at most 350 ps | r39, flop and macro clock pins: clk_core 339.3 ps at SS (macro pins at most 298.4 ps), 269.6 at TT, 240.5 at FF | scripts/report_clocks.py, runs/r39/clocks_*.txt |
| Skew, every clock and corner | at most 80 ps | r39, flop and macro clock pins: clk_core 70.2 / 60.3 / 62.5 ps at SS / TT / FF; clk_rx, clk_tx and clk_reg at most 26.4 ps | scripts/report_clocks.py, runs/r39/clocks_*.txt, doc/clock_trunk.rst |
| SLVT share | at most 32% | 2.21% (r39) | scripts/report_vt.py, runs/r39/vt.txt |
| Scan shift through every chain | pass | pass: 16 chains, 19,706 flops, 1,493 shift cycles (r39 final database) | scripts/check_scan.py, runs/r39.rst |
| Run time and memory of `make signoff` | at most 5 h and 40 GB | r39: 229.9 min with sign-off, r38's stages to extraction counted (met); r38's detailed router, which r39 reuses, peaked at 50.1 GB (GB of 10^9 bytes) and finished with swap (missed) | runs/r39/stage_times.txt, runs/r39.rst |
| Views for the top (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) | checked | r39, built by `make signoff` from its final database and sign-off's parasitics, each Liberty view in a session of its own corner: LEF pins, supply pins and obstructions pass; the netlist view is the one that LVS passed; Liberty within 34.9 ps of flat port slacks at SS and FF (margin 45 ps) | `make views`, runs/r39/views_comparison.txt, doc/integration.rst |

The cell count is about 2.5 times the estimate. Most of the difference is storage in flops that the function needs (both crossing FIFOs, the two 128-octet OAM mailboxes, the elastic buffer, the REPORT trackers and the decoder's delay-line tags), about 19,000 flops in all; FEC_SYMBOLS stays at 2, the smallest accepted value (3 and 4 gave 132,712 and 131,481 cells, runs r10 and r11).

### RTL freeze

The RTL is frozen at commit 57a8180. From here on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. The outline is fixed from 54% starting utilization of the repaired netlist (r37's 18,519 um2 of cells and 12,219 um2 of macros at the floorplan; runs/freeze.rst), within the die-area limit of 58,303 um2:

| Figure | Value |
|---|---|
| Die width | 305.424 um |
| Die height | 190.890 um |
| Die area | 58,302.4 um2 (core 301.968 x 188.730 um, 56,990.4 um2) |

## Use

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts' asap7 platform (`$FLOW_HOME`, whose KLayout merge script and technology template the stream-out uses at run time), Verilator, Icarus Verilog, KLayout and Python 3.

The test command, which CI runs from a clean checkout, is:

    make ci

It runs `signoff run signoff/fossano_onu.toml --only lock,design,bench,coverage,mutants`, the model's self-test, the four-state reset check, the white-box latency check, the bench runs with the queue take checker, and the flow through global placement with the floorplan and scan check and `signoff run --early` on the placed database.

`make signoff` rebuilds every stage from a clean checkout to GDS (synth, floorplan, pdn, global, place, cts, grt, route, extract, clock slew, eco, hold, final, gds), runs the whole `signoff run`, writes the table of checks and figures, runs the project's own checks on the routed design (`make own-checks`), and writes and checks the views for the top (`make views`, described in the integration notes under Views for the top). On r39 (this machine, with r38's stages to extraction as its build kept them) the stages to GDS took 177.9 minutes, of which 64.0 in detailed routing, 16.7 in the global-route stage, 11.1 in the two ECO rounds and 40.4 in their routes, the views 5.6, and the whole sign-off run 46.4 minutes (runs/r39/stage_times.txt). scripts/stage_times.py sums the build's stage times and fails over 5 hours or 40 GB; the sign-off run's own time and the machine's memory in use during it go to logs/14_signoff.time. Each stage is also a target of its own and saves a database under build/; a stage is redone when the content of its scripts or inputs changes (stamps under build/), not their dates. The ECO has two rounds: eco times the routed database on its SPEF and repairs design, setup and hold; hold extracts the ECO-routed database again and repairs the endpoints left under 10 ps of hold slack, with the nets that it changes estimated anew (flow/eco_hold.tcl, runs/eco_hold.rst). The final views come from the hold round's database (6_hold); `FINAL_FROM=6_eco` takes them from the first round's and `FINAL_FROM=5_route` from the router's instead.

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
