# Fossano-ONU

Fossano-ONU is the 10G/1G EPON ONU MAC of a fiber access SoC, in the ASAP7 kit at 1.0625 GHz. It sits between the SerDes (east edge) and the packet switch (west edge). Downstream it locks on 64b/66b blocks at 10.3125 Gb/s, decodes RS(255,223) FEC on 248-octet codewords (or bypasses it), filters eight LLIDs, checks CRC-8 and CRC-32 and delivers data frames on a 16-bit UNI stream, with MPCP frames to its own engine and OAM frames to a mailbox on the register port. Upstream it buffers frames in a 32 KB buffer of 16 banks and sends them in bursts at the times the OLT grants, with the REPORT, at 10 Gb/s with FEC or at 1 Gb/s with 8b/10b. The core runs on a planned trunk with four regional clock gates.

![Placed layout](runs/fossano_onu_place.png)

The picture is the detailed placement of run r15 (runs/runs.csv), the frozen RTL: the 16 banks in mirrored pairs in the middle, the descriptor RAMs at the west end of the array and the codeword RAM at its east end.

## Status

The design is not signed off, and no whole sign-off run has been made yet. The RTL is frozen at commit 57a8180 (see below). The flow now runs from synthesis through the scripted clock trunk, the trees, global routing with repair and fill into detailed routing; the final-view and stream-out stages are written and were tried on r15's filled database before detailed routing (the views and the GDS merge work; extraction had no wires to read), and the extraction and ECO stages are written but have not run. Run r15, the frozen RTL, is routed with 6 router markers left, all on one M5 trunk net, where the trunk's double-width rule meets the kit's rule that M5 wires keep their own width; its final views are written, and on wires extracted with the kit's rules (OpenRCX, flow/final.tcl) clk_core misses setup by 7.7 ps on 6 endpoints and hold by 5.5 ps on 12; the ECO and the sign-off run have not run yet. CI passes on a clean checkout. signoff/pending lists every open item with its figure and cause.

Function figures come from commit 57a8180. Layout figures name their run in runs/runs.csv (r14 is the RTL of r13 through the first clock trunk, r15 the frozen RTL).

| Target | Required | Measured | Source |
|---|---|---|---|
| Bench runs (11) | all pass | 11 of 11 | `signoff run --only lock,design,bench`, commit 57a8180 |
| Line and branch coverage | at least 90% each | 98.0% of lines, 97.6% of branches | `signoff run --only coverage`, runs/coverage.rst |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | `signoff run --only mutants`, commit 57a8180 |
| Throughput, UNI words a cycle into an empty buffer | at least 1.0 | 1.00 | bench run workload |
| Downstream latency, bypass | constant, at most 12 cycles | 8 for every frame | bench and scripts/check_latency.py |
| Downstream latency, FEC on | constant, at most 300 cycles | 280 for every frame | bench and scripts/check_latency.py |
| Grant match to transmit crossing | at most 6 cycles, equal for every queue | 6 for every burst | bench and scripts/check_latency.py |
| Four-state reset check | no unknown control output | pass | scripts/check_xprop.py |
| Setup WNS, clk_core, SS 0.63 V 100 C, 5% OCV | met | +3.9 ps placed (ideal clocks), +3.3 ps after the tree, -13.7 ps / -239 ps on 53 endpoints after global route | run r15, runs/freeze.rst |
| Setup WNS, clk_rx / clk_tx / clk_reg | met | +786 / +594 / +723 ps after global route | run r15 |
| Hold WNS, every clock, SS and FF with a 10 ps repair margin | met | +8.4 ps after global route | run r15 |
| Routed timing on extracted wires, SS and FF (own extraction, not sign-off's) | met | clk_core setup -7.7 ps / -20.9 ps on 6 endpoints (bank write data, transmit FIFO storage), hold -5.5 ps / -28.0 ps on 12; clk_rx +797, clk_tx +611, clk_reg +743 ps | run r15, build report of flow/final.tcl |
| Die and utilization at the floorplan | 1.6:1, 54% | 300.672 x 187.920 um (56,502 um2), 54.06% | run r15 |
| Utilization after global route | (no bar) | 55.51% | run r15 |
| Global-route overflow | none | none | runs r14, r15 |
| Cells | about 50,000 (estimate), at most 150,000 by the size check | 126,676 synthesized, 129,626 after global route | run r15 |
| Gated share of clk_core flops | at least 70% | 88.1% | scripts/report_clocks.py on r15 after the tree |
| Gate clock-pin arrivals | within 25 ps | 0.6 ps apart (SS, placement estimates) | scripts/report_clocks.py on r15 after the tree |
| Insertion delay, every clock and corner | at most 350 ps | missed: clk_core 431 to 471 ps by region (SS, placement estimates) | scripts/report_clocks.py on r15 after the tree |
| Skew, every clock and corner | at most 80 ps | missed: clk_core 107 ps, clk_tx 84 ps (SS, placement estimates) | scripts/report_clocks.py on r15 after the tree |
| SLVT share | at most 32% | 0% (SLVT is not loaded) | scripts/report_vt.py |
| Scan shift through every chain | pass | pass: 16 chains, 18,144 flops (placed r13) | scripts/check_scan.py |
| Router markers | none | 6, Rect Only on M5 of one trunk net | run r15, runs/freeze.rst |
| DRC, LVS, antenna, IR drop, power, timing on extracted wires | pass | not run on the routed database yet | |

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

It runs `signoff run signoff/fossano_onu.toml --only lock,design,bench,coverage,mutants`, the model's self-test, the four-state reset check, the white-box latency check, and the flow through global placement with the floorplan and scan check and `signoff run --early` on the placed database.

`make signoff` rebuilds every stage from a clean checkout to GDS (synth, floorplan, pdn, global, place, cts, grt, route, final, gds), runs the whole `signoff run`, writes the table of checks and figures, and runs the project's own checks on the routed design (`make own-checks`). It takes several hours on this machine (about three to the start of detailed routing, which alone ran longer than an hour in r15) and needs about 45 GB of memory during detailed routing. Each stage is also a target of its own and saves a database under build/; a stage is redone when the content of its scripts or inputs changes (stamps under build/), not their dates. `make eco` extracts the routed wires and runs the timing ECO on the routed database (flow/eco.tcl); `FINAL_FROM=6_eco` then takes the final views from it.

Other targets: `make cases` (regenerates tests/cases from the Python model), `make check-xprop`, `make check-vt`, `make check-clocks`, `make check-scan`, `make check-latency`, `make image` and `make image-route` (layout pictures).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; kit cells only in the six wrappers |
| tb/ | the port-level bench run by sign-off, and simulation models of the macros (tb/models) |
| model/ | the Python reference model and the generator of tests/cases |
| tests/ | generated cases, unit tests per unit, model self-test, white-box latency, four-state and scan checks |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis, scan, floorplan, power grid, placement, clock trunk and trees, routing, ECO and final-view scripts |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, design review |
| runs/ | run table, run records and the layout picture |

## Open items

signoff/pending lists the items that are open today, each with its figure and cause. The design-review findings and the test that covers each are in doc/design_review.rst.
