# Fossano-ONU

Fossano-ONU is the 10G/1G EPON ONU MAC of a fiber access SoC, in the ASAP7 kit at 1.0625 GHz. It sits between the SerDes (east edge) and the packet switch (west edge). Downstream it locks on 64b/66b blocks at 10.3125 Gb/s, decodes RS(255,223) FEC on 248-octet codewords (or bypasses it), filters eight LLIDs, checks CRC-8 and CRC-32 and delivers data frames on a 16-bit UNI stream, with MPCP frames to its own engine and OAM frames to a mailbox on the register port. Upstream it buffers frames in a 32 KB buffer of 16 banks and sends them in bursts at the times the OLT grants, with the REPORT, at 10 Gb/s with FEC or at 1 Gb/s with 8b/10b. The core runs on a planned trunk with four regional clock gates.

![Placed layout](runs/fossano_onu_place.png)

The picture is the detailed placement of run r13 (runs/runs.csv): the 16 banks in mirrored pairs in the middle, the descriptor RAMs at the west end of the array and the codeword RAM at its east end.

## Status

The design is not signed off. The full-size RTL, the bench, the constraints and the flow through detailed placement are in, and CI passes on a clean checkout. Clock tree, routing, GDS and the full sign-off run are the next work (signoff/pending lists every open item). Function figures come from commit 6ac92e9, whose RTL is also that of runs r12 and r13; layout figures name their run in runs/runs.csv.

| Target | Required | Measured | Source |
|---|---|---|---|
| Bench runs (10) | all pass | 10 of 10 | `signoff run --only lock,design,bench`, commit 6ac92e9 |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 16 of 20 (sweep with the new checks: 29 and 18) | runs/mutants.rst |
| Throughput, UNI words a cycle into an empty buffer | at least 1.0 | 1.00 | bench run workload |
| Downstream latency, bypass | constant, at most 12 cycles | 8 for every frame | bench and scripts/check_latency.py |
| Downstream latency, FEC on | constant, at most 300 cycles | 280 for every frame | bench and scripts/check_latency.py |
| Grant match to transmit crossing | at most 6 cycles, equal for every queue | 6 for every burst | bench and scripts/check_latency.py |
| Four-state reset check | no unknown control output | pass | scripts/check_xprop.py |
| Setup WNS / TNS, clk_core, SS 0.63 V 100 C, 5% OCV, placed | no worse than -47 ps at placement | -23.7 ps / -0.90 ns on 128 endpoints | run r13 |
| Setup WNS, clk_rx / clk_tx / clk_reg, placed | met | +768 / +626 / +799 ps | run r13 |
| Key-equation solver worst path, placed | met | +130.7 ps | run r13 |
| Die and utilization at the floorplan | 1.6:1, 54% | 300.24 x 187.65 um, 53.94% (53.68% placed) | runs r12, r13 |
| North band density, global-route overflow | about 50%, none | 40.7% (densest 10 um column 48.7%), 12 gcells over by one track above the bank array | run r13 |
| Cells | about 50,000 (estimate) | 125,879 synthesized, 120,516 placed | run r13 |
| Gated share of clk_core flops | at least 70% | 88.0% | scripts/report_clocks.py |
| SLVT share | at most 32% | 0% | scripts/report_vt.py |
| Insertion delay, skew, gate arrivals | 350 ps, 80 ps, 25 ps | not measured: no clock tree yet | |
| Hold at FF, IR drop, DRC, LVS | pass | not run yet | |
| Scan shift through every chain | pass | pass: 16 chains, 18,144 flops, 1,373 shift cycles | scripts/check_scan.py on run r13 |

The cell count is about 2.5 times the estimate. Most of the difference is storage in flops that the function needs (both crossing FIFOs, the two 128-octet OAM mailboxes, the elastic buffer, the REPORT trackers and the decoder's delay-line tags), about 19,000 flops in all; FEC_SYMBOLS stays at 2, the smallest accepted value (3 and 4 gave 132,712 and 131,481 cells, runs r10 and r11).

## Use

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts' asap7 platform (`$FLOW_HOME`, whose KLayout merge script and technology template the stream-out uses at run time), Verilator, Icarus Verilog, KLayout and Python 3.

The test command, which CI runs from a clean checkout, is:

    make ci

It runs `signoff run signoff/fossano_onu.toml --only lock,design,bench,coverage,mutants`, the model's self-test, the four-state reset check, the white-box latency check, and the flow through global placement with the floorplan and scan check and `signoff run --early` on the placed database.

`make signoff` rebuilds every stage from a clean checkout to GDS (synth, floorplan, pdn, global, place, cts, grt, route, final, gds), runs the whole `signoff run`, writes the table of checks and figures, and runs the project's own checks on the routed design (`make own-checks`). It takes about three hours on this machine and needs about 45 GB of memory during detailed routing. Each stage is also a target of its own and saves a database under build/; a stage is redone when the content of its scripts or inputs changes (stamps under build/), not their dates. `make eco` extracts the routed wires and runs the timing ECO on the routed database (flow/eco.tcl); `FINAL_FROM=6_eco` then takes the final views from it.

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
