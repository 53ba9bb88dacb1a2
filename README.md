# Fossano-ONU

Fossano-ONU is the 10G/1G EPON ONU MAC of a fiber access SoC, in the ASAP7 kit at 1.0625 GHz. It sits between the SerDes (east edge) and the packet switch (west edge). Downstream it locks on 64b/66b blocks at 10.3125 Gb/s, decodes RS(255,223) FEC on 248-octet codewords (or bypasses it), filters eight LLIDs, checks CRC-8 and CRC-32 and delivers data frames on a 16-bit UNI stream, with MPCP frames to its own engine and OAM frames to a mailbox on the register port. Upstream it buffers frames in a 32 KB buffer of 16 banks and sends them in bursts at the times the OLT grants, with the REPORT, at 10 Gb/s with FEC or at 1 Gb/s with 8b/10b. The core runs on a planned trunk with four regional clock gates.

![Routed layout](runs/fossano_onu_route.png)

The picture is the final layout of run r22 after its ECO (runs/r22.rst, drawn by flow/image.tcl from its final database): the 16 banks in mirrored pairs in the middle, the descriptor RAMs at the west end of the array and the codeword RAM at its east end; the supply mesh above M7 is hidden. The detailed placement of an earlier run is in runs/fossano_onu_place.png.

## Status

The design is not signed off. The RTL is frozen at commit 57a8180 (see below). The last whole run is r22 (runs/r22.rst): `make signoff RUN=r22 ROUTE_CORES=14` with the flow of commit 7c3b80d (the checkout moved to 855e332 during routing, which changes no stage script), whose stages through global route were kept from r21 by their stamps. Its route ended with 0 markers after 7 iterations and its ECO route with 0; its whole sign-off run gave SIGNOFF FAIL with 25 checks passing (rtl, gatesim, equiv, lvs, routing, ir, power, electrical, crossings and goals among them) and three failing: slack (func setup at SS, -0.048 ps at one endpoint), clocks (27 queue-manager flop clock pins over 60 ps of slew at TT, at most 79.1 ps) and drc (3 V7.M7.EN.1 markers at the grid's M6-M8 stacks). scripts/report_clocks.py on sign-off's parasitics adds one more miss of the same cause as the slew: clk_core insertion 352.7 ps at SS in region bqm (at most 350). The macro clock pins, on buffers of their own since the ECO change, reach at most 43.0 ps at TT and meet their target. runs/r22.rst gives the cause of each miss. The ECO's setup repair now keeps a 5 ps margin (commit 66e2842): on a copy of r22's routed database (trial r22b) sign-off's slack check alone passes at +10.1 ps setup and +4.1 ps hold. The tree's long leaf nets and the grid's stacks are not fixed yet. The stages to GDS took 4 h 14 min on this machine, with 2 h 24 min in detailed routing on 14 threads (46.4 GiB), and the sign-off run 66 min, over the 5 h and 40 GB targets (runs/router_memory.rst gives the router's memory). CI passes on a clean checkout. signoff/pending lists every open item with its figure and cause.

Function figures come from the frozen RTL with this commit's bench. Layout figures name their run: r22 (commit 7c3b80d/855e332, its whole sign-off run in runs/r22/signoff.txt and runs/signoff_r22.csv), and r18 (commit e3bf507) or r15 where r22 has not measured a figure.

| Target | Required | Measured | Source |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | r22: SIGNOFF FAIL, 25 pass, 3 fail (slack by 0.048 ps at one endpoint, clocks: 27 flop clock pins over 60 ps at TT, drc: 3 V7.M7.EN.1) | runs/r22.rst, runs/signoff_r22.csv |
| Bench runs (11) | all pass | 11 of 11 | `signoff run --only bench` (CI), this commit's bench |
| Gate-level runs, synthesized and final netlist | all pass | 22 of 22 (r22) | sign-off gatesim, runs/signoff_r22.csv |
| Line and branch coverage | at least 90% each | 98.0% of lines, 97.6% of branches | `signoff run --only coverage`, runs/coverage.rst |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20; the three survivors proved equal on their units, one under an assumption on the framer that every bench case meets | `signoff run --only mutants` (CI), `make prove-mutants`, `make check-queue-takes` (CI), runs/mutants.rst |
| Throughput, UNI words a cycle into an empty buffer | at least 1.0 | 1.00 | bench run workload |
| Downstream latency, bypass | constant, at most 12 cycles | 8 for every frame | bench and scripts/check_latency.py |
| Downstream latency, FEC on | constant, at most 300 cycles | 280 for every frame | bench and scripts/check_latency.py |
| Grant match to transmit crossing | at most 6 cycles, equal for every queue | 6 for every burst | bench and scripts/check_latency.py |
| Four-state reset check | no unknown control output | pass | scripts/check_xprop.py |
| Setup WNS, SS 0.63 V 100 C, 5% OCV | met | r22 sign-off: -0.048 ps at SS (1 of 38,462 endpoints, missed), +186.8 ps at TT, +262.1 ps at FF; shift +5.22 ns. With the ECO's 5 ps setup margin (trial r22b on r22's routed database, slack check alone): +10.1 ps at SS | sign-off slack, runs/r22.rst, runs/r22/r22b_slack.txt |
| Hold WNS, every corner | met | r22 sign-off: +13.0 / +7.8 / +4.1 ps at SS / TT / FF, both modes | sign-off slack, runs/r22.rst, runs/r22/r22b_slack.txt |
| Clock pin slew at TT | at most 60 ps | r22: 27 of 18,595 flop clock pins over, at most 79.1 ps (u_us_bqm.rd_data_q[31]_reg/CLK), on three leaf nets of tap bqm_4 that reach 40 to 76 um from their buffers; missed (signoff/pending, fossano_onu:clocks). Macro clock pins at most 43.0 ps (r22, each on its own buffer from the ECO; met) | sign-off clocks, scripts/report_clocks.py on sign-off's TT parasitics (runs/r22/clocks_TT.txt), runs/r22.rst |
| Slew, capacitance, fanout | Liberty and SDC limits | r22: none over, at SS and FF (sign-off electrical; neither Liberty nor the SDC limits fanout) | sign-off electrical, runs/r22.rst |
| DRC (kit deck, rules that stock blocks keep) | none | r22: 3 markers of V7.M7.EN.1 in the deck's sample of 118 of 589 windows, at 13-cut V7 arrays of the grid's M6-M8 stacks that have no M7 strap under them; missed (signoff/pending, fossano_onu:drc) | sign-off drc, runs/r22.rst |
| Routing rules, opens, shorts; LVS | none; pass | r22: 0 router markers, 0 after the ECO route; sign-off routing and lvs pass | sign-off routing and lvs, runs/r22.rst |
| Antenna | none | 0 on r22 (flow/final.tcl; the kit states no rules, sign-off antenna n/a) | flow/final.tcl |
| Static IR drop per rail | at most 2% | r22: 1.00% (7.01 mV) on the worse rail | sign-off ir, runs/r22.rst |
| Power at TT, workload | (no bar) | r22: 159.9 mW, of which 110.7 mW in the macros | sign-off power |
| Die and utilization at the floorplan | 1.6:1, 54% | 300.672 x 187.920 um (56,502 um2), 54.06% | run r15 |
| Utilization, final | (no bar) | 55.8% (r22) | sign-off placement, runs/r22.rst |
| Global-route overflow | none | none | runs r14 to r18 |
| Cells | about 50,000 (estimate), at most 150,000 by the size check | 125,365 synthesized, 128,164 placed (r22) | sign-off size and placement, runs/r22.rst |
| Gated share of clk_core flops | at least 70% | 88.0% (r22) | scripts/report_clocks.py, runs/r22/clocks_TT.txt |
| Regional gate enables | setup met, no exception | r22 on sign-off's parasitics: worst setup slack 246.7 ps at SS (dsmac), 439.8 ps at TT, 547.1 ps at FF, no exception | scripts/report_clocks.py, runs/r22/clocks_SS.txt |
| Gate clock-pin arrivals | within 25 ps | 0.6 ps apart at SS, TT and FF (r22, sign-off parasitics) | scripts/report_clocks.py, runs/r22 |
| Insertion delay, every clock and corner | at most 350 ps | r22 on sign-off's parasitics: clk_core 331.4 to 352.7 ps at SS (bqm over by 2.7 ps, on the long leaf nets of tap bqm_4; missed), 261.8 to 278.6 at TT, 224.3 to 240.9 at FF; other clocks at most 189.4 ps (clk_tx at SS) | scripts/report_clocks.py, runs/r22/clocks_SS.txt, doc/clock_trunk.rst |
| Skew, every clock and corner | at most 80 ps | r22 on sign-off's parasitics: clk_core 64.6 / 49.3 / 44.7 ps at SS / TT / FF, other clocks at most 35.7 ps | scripts/report_clocks.py, runs/r22 |
| SLVT share | at most 32% | 2.22% (r22, the clock network) | scripts/report_vt.py, runs/r22/vt.txt |
| Scan shift through every chain | pass | pass: 16 chains, 18,579 flops, 1,407 shift cycles (r22 final database) | scripts/check_scan.py, runs/r22.rst |
| Run time and memory of `make signoff` | at most 5 h and 40 GB | r22 on this machine: 4 h 14 min of stages to GDS (stages through global route from r21) and 66 min of sign-off, 5 h 20 min in all; router 46.4 GiB on 14 threads; missed | runs/r22/stage_times.txt, runs/r22.rst, runs/router_memory.rst |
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

`make signoff` rebuilds every stage from a clean checkout to GDS (synth, floorplan, pdn, global, place, cts, grt, route, extract, clock slew, eco, final, gds), runs the whole `signoff run`, writes the table of checks and figures, runs the project's own checks on the routed design (`make own-checks`), and writes and checks the views for the top (`make views`, described in the integration notes under Views for the top). On r22 (this machine) the stages to GDS took 4 h 14 min, of which 2 h 24 min in detailed routing on 14 threads (46.4 GiB), 7.6 minutes in the ECO and 18 in its route, and the whole sign-off run 66 minutes; on the earlier machine r18's stages took 2 h 47 min with the router on 8 threads. scripts/stage_times.py sums the build's stage times and fails over 5 hours or 40 GB; the sign-off run's own time and the machine's memory in use during it go to logs/14_signoff.time. Each stage is also a target of its own and saves a database under build/; a stage is redone when the content of its scripts or inputs changes (stamps under build/), not their dates. The final views come from the ECO's database (6_eco); `FINAL_FROM=5_route` takes them from the router's instead.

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
