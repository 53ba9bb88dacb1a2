#!/usr/bin/env python3
"""Clock structure of a fossano_onu database: gated flop share, and after clock tree
synthesis the regional gate arrivals, insertion delay and skew.

Run it under openroad's Python from the repository root, because the SDC sources
its companion file by a relative path.
"""

import argparse
import collections
import glob
import os
import re
import sys

from openroad import Design, Tech, Timing

CLOCKS = ("clk_core", "clk_rx", "clk_tx", "clk_reg")
REGIONS = ("fec", "bqm", "dsmac", "usfr")
REGION_GATE = re.compile(r"(^|[./])u_gate_(fec|bqm|dsmac|usfr)([./]|$)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV|CLKBUF)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")

GATED_SHARE = 70.0
GATE_SPREAD = 25.0
INSERTION = 350.0
SKEW = 80.0


def fail(message):
    print(f"report_clocks: FAIL {message}")
    sys.exit(1)


# Clock network tracing
# Walks from a clock port through repeaters and clock gates. Every load is a flop
# clock pin, a macro pin, a repeater or a gate; anything else is an unknown load.
def trace(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no clock port {port}")
    sinks = collections.defaultdict(list)
    macros = collections.defaultdict(list)
    gates = {}
    repeaters = 0
    unknown = []
    pending = [(bterm.getNet(), "ungated")]
    seen = set()
    while pending:
        net, label = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            name = master.getName()
            pin = iterm.getMTerm().getName()
            if master.isBlock():
                macros[label].append(iterm)
            elif CLOCK_GATE.match(name) and pin == "CLK":
                found = REGION_GATE.search(inst.getName())
                region = found.group(2) if found and label == "ungated" else f"other gate {inst.getName()}"
                if region in gates:
                    fail(f"two gates for region {region}")
                gates[region] = iterm
                output = inst.findITerm("GCLK")
                if output.getNet() is not None:
                    pending.append((output.getNet(), region))
            elif FLOP.match(name) and pin == "CLK":
                sinks[label].append(iterm)
            elif REPEATER.match(name):
                repeaters += 1
                output = inst.getFirstOutput()
                if output is not None and output.getNet() is not None:
                    pending.append((output.getNet(), label))
            else:
                unknown.append(f"{inst.getName()}/{pin} ({name})")
    return sinks, macros, gates, repeaters, unknown


def liberty_files(kit, corner, flavours):
    files = []
    for flavour in flavours:
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(f"{kit}/lib/NLDM/asap7sc7p5t_{group}_{flavour}VT_{corner}_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {flavour}VT library for corner {corner} in {kit}")
            files.append(found[0])
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("database", help="database after placement, clock tree synthesis or routing")
    parser.add_argument("--sdc", default="constraints/fossano_onu_func.sdc", help="constraints of the mode")
    parser.add_argument("--corner", default="SS", choices=("SS", "TT", "FF"), help="library corner")
    parser.add_argument("--spef", help="parasitics of the routed database; else placement estimates")
    parser.add_argument("--tree", default="auto", choices=("auto", "yes", "no"),
                        help="measure the tree: auto when the clk_core network holds repeaters")
    parser.add_argument("--require-tree", action="store_true", help="fail when the tree is not measured")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        fail(f"no such file {args.database}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    if block is None:
        fail(f"{args.database} holds no design")

    # Trace every clock
    traced = {clock: trace(block, clock) for clock in CLOCKS}
    problems = []
    for clock, (sinks, macros, gates, repeaters, unknown) in traced.items():
        if unknown:
            problems.append(f"{clock}: {len(unknown)} loads that are no flop, macro, gate or repeater, "
                            f"first {unknown[0]}")
        if clock != "clk_core" and gates:
            problems.append(f"{clock}: clock gates {sorted(gates)}")
    core_sinks, core_macros, core_gates, core_repeaters, _ = traced["clk_core"]
    missing = [region for region in REGIONS if region not in core_gates]
    if missing:
        problems.append(f"clk_core: no regional gate for {', '.join(missing)}")
    others = [label for label in core_gates if label not in REGIONS]
    if others:
        problems.append(f"clk_core: gates outside the plan: {', '.join(others)}")

    # Gated share
    print(f"{'clk_core branch':18} {'flops':>7} {'macro pins':>10}")
    gated = 0
    for label in ("ungated",) + REGIONS + tuple(others):
        print(f"{label:18} {len(core_sinks[label]):7d} {len(core_macros[label]):10d}")
        if label in REGIONS:
            gated += len(core_sinks[label])
    total = sum(len(pins) for pins in core_sinks.values())
    if total == 0:
        fail("no flop on clk_core")
    share = 100.0 * gated / total
    for clock in CLOCKS[1:]:
        sinks = traced[clock][0]
        print(f"{clock:18} {sum(len(pins) for pins in sinks.values()):7d} "
              f"{sum(len(pins) for pins in traced[clock][1].values()):10d}")
    print(f"gated share {share:.1f}% ({gated} of {total} clk_core flops, target at least {GATED_SHARE:g}%)")
    if share < GATED_SHARE:
        problems.append(f"gated share {share:.1f}% below {GATED_SHARE:g}%")

    # Tree figures
    measure = args.tree == "yes" or (args.tree == "auto" and core_repeaters > 0)
    if not measure:
        note = "tree figures not measured (no clock tree in the database)"
        print(note)
        if args.require_tree:
            problems.append(note)
    else:
        kit = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
        masters = {inst.getMaster().getName() for inst in block.getInsts()}
        flavours = sorted({match.group(1) for name in masters
                           for match in [re.search(r"_ASAP7_75t_(SL|L|R)$", name)] if match})
        # The SIMPLE libraries put timing groups on output pins, which the timer ignores
        commands = ["utl::suppress_message STA 1212"]
        commands += [f"read_liberty {path}" for path in liberty_files(kit, args.corner, flavours)]
        for macro in sorted(name for name in masters if name.startswith("fake")):
            commands.append(f"read_liberty {kit}/lib/NLDM/{macro}.lib")
        commands.append(f"read_sdc {args.sdc}")
        commands.append("set_propagated_clock [all_clocks]")
        if args.spef:
            commands.append(f"read_spef {args.spef}")
        else:
            commands += [f"source {kit}/setRC.tcl", "estimate_parasitics -placement"]
        for command in commands:
            design.evalTclString(command)
        timing = Timing(design)

        def arrival(iterm):
            value = timing.getPinArrival(iterm, Timing.Rise, Timing.Max)
            if timing.isTimeInf(value):
                fail(f"no arrival at {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
            return value * 1e12

        print(f"tree figures at {args.corner}, propagated clocks, "
              f"{'SPEF ' + args.spef if args.spef else 'placement parasitics'}")
        arrivals = {region: arrival(core_gates[region]) for region in REGIONS if region in core_gates}
        for region, value in arrivals.items():
            print(f"gate {region:8} clock pin arrival {value:7.1f} ps")
        if arrivals:
            spread = max(arrivals.values()) - min(arrivals.values())
            print(f"gate arrival spread {spread:.1f} ps (target at most {GATE_SPREAD:g} ps)")
            if spread > GATE_SPREAD:
                problems.append(f"gate arrival spread {spread:.1f} ps")

        # Insertion is the latest sink arrival, skew the latest minus the earliest
        print(f"{'sinks':18} {'count':>7} {'insertion':>10} {'earliest':>9} {'skew':>7}")
        groups = [(f"clk_core {label}", core_sinks[label]) for label in ("ungated",) + REGIONS]
        groups += [(clock, [pin for pins in traced[clock][0].values() for pin in pins]) for clock in CLOCKS]
        for name, pins in groups:
            if not pins:
                continue
            values = [arrival(pin) for pin in pins]
            latest = max(values)
            earliest = min(values)
            print(f"{name:18} {len(pins):7d} {latest:8.1f}ps {earliest:7.1f}ps {latest - earliest:5.1f}ps")
            if latest > INSERTION:
                problems.append(f"{name} insertion {latest:.1f} ps")
            if latest - earliest > SKEW:
                problems.append(f"{name} skew {latest - earliest:.1f} ps")

    if problems:
        for problem in problems:
            print(f"  miss: {problem}")
        fail(f"gated share {share:.1f}%, {len(problems)} misses")
    tree = "tree within target" if measure else "tree not measured"
    print(f"report_clocks: PASS gated share {share:.1f}%, {tree}")


if __name__ == "__main__":
    main()
