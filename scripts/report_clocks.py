#!/usr/bin/env python3
"""Clock structure of a fossano_onu database: gated flop share and the timing of
the regional gate enables, and after clock tree synthesis the regional gate and
tap arrivals, insertion delay, skew and the slew at flop and macro clock pins.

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
TAP_NET = re.compile(r"^clk_core_(fec|bqm|ungated|dsmac|usfr)_(\d+)_stage(\d+)_net$")
SPLIT_TAP_NET = re.compile(r"^clk_core_(fec|bqm|ungated|dsmac|usfr)_(\d+)_tap(\d+)_net$")
ENABLE_PINS = ("ENA", "SE")

GATED_SHARE = 70.0
GATE_SPREAD = 25.0
INSERTION = 350.0
SKEW = 80.0
SLEW = 60.0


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


# Tap nets are named after their region, group and part. A database built
# before the groups were split has one tap a group, its trunk's last stage.
def tap_nets(block):
    order = ("ungated",) + REGIONS
    split = {}
    for net in block.getNets():
        found = SPLIT_TAP_NET.match(net.getName())
        if found:
            split[(found.group(1), int(found.group(2)), int(found.group(3)))] = net
    if split:
        return [(key[0], split[key]) for key in sorted(split, key=lambda key: (order.index(key[0]), key[1], key[2]))]
    last = {}
    for net in block.getNets():
        found = TAP_NET.match(net.getName())
        if found:
            key = (found.group(1), int(found.group(2)))
            if key not in last or int(found.group(3)) > last[key][0]:
                last[key] = (int(found.group(3)), net)
    return [(key[0], last[key][1]) for key in sorted(last, key=lambda key: (order.index(key[0]), key[1]))]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def flops_below(net):
    sinks = []
    pending = [net]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if REPEATER.match(master):
                output = iterm.getInst().getFirstOutput()
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
            elif FLOP.match(master) and iterm.getMTerm().getName() == "CLK":
                sinks.append(iterm)
    return sinks


# Gate enable timing
# We ask the timer for the worst path end from every startpoint behind the pin,
# for both edges at the pin and for setup and hold, and read the exceptions off
# those ends. A false path leaves no end or an unconstrained one, a max or min
# delay makes it a path delay end, and a multicycle moves its capture edge. The
# capture edge is the required time less the capture clock latency and the
# library margin. It must lie within a quarter period of the next clk_core edge
# for setup and of the launch edge for hold, since only the uncertainty and the
# pessimism removal remain in it. A pin held by case analysis has no paths at
# all, so its logic value is read first.
def time_enable(tcl, gate, pin):
    name = f"{gate}/{pin}"
    tcl(f"set enable_pin [get_pins {{{name}}}]")
    if tcl("llength $enable_pin") != "1":
        return None, [f"no pin {name}"]
    value = tcl("sta::pin_sim_logic_value $enable_pin")
    if value in ("0", "1"):
        return {"constant": value}, []
    count = int(tcl("llength [set enable_starts [get_fanin -to $enable_pin -startpoints_only -flat -trace_arcs all]]"))
    if count == 0:
        return None, [f"{name} has no startpoint"]
    result = {"setup": None, "hold": None, "starts": []}
    problems = []
    for index in range(count):
        start = tcl(f"get_full_name [lindex $enable_starts {index}]")
        result["starts"].append(start)
        for check, delay in (("setup", "max"), ("hold", "min")):
            for edge in ("rise", "fall"):
                found = tcl(f"llength [set enable_ends [find_timing_paths -from [lindex $enable_starts {index}] "
                            f"-{edge}_to $enable_pin -path_delay {delay} -unconstrained]]")
                where = f"{name} {check} from {start} ({edge})"
                if found == "0":
                    problems.append(f"{where}: no path, false path or disabled arc")
                    continue
                end = "[lindex $enable_ends 0]"
                if tcl(f"{end} is_unconstrained") == "1":
                    problems.append(f"{where}: unconstrained, false path or no clock")
                    continue
                if tcl(f"{end} is_path_delay") == "1":
                    problems.append(f"{where}: {delay} delay exception in place of the check")
                    continue
                if tcl(f"{end} is_check") != "1" and tcl(f"{end} is_gated_clock") != "1":
                    problems.append(f"{where}: not a register or gating check")
                    continue
                launch = tcl(f"get_name [get_property {end} startpoint_clock]")
                capture = tcl(f"get_name [{end} target_clk]")
                if launch != "clk_core" or capture != "clk_core":
                    problems.append(f"{where}: launched by {launch}, captured by {capture}")
                    continue
                period = float(tcl(f"[{end} target_clk] period")) * 1e12
                required = float(tcl(f"{end} data_required_time")) * 1e12
                latency = float(tcl(f"{end} target_clk_delay")) * 1e12
                margin = float(tcl(f"{end} margin")) * 1e12
                if check == "setup":
                    edge_time, expected = required - latency + margin, period
                else:
                    edge_time, expected = required - latency - margin, 0.0
                if abs(edge_time - expected) > period / 4:
                    problems.append(f"{where}: capture edge at {edge_time:.1f} ps, a single-cycle check "
                                    f"has it at {expected:.1f} ps (multicycle)")
                    continue
                slack = float(tcl(f"{end} slack")) * 1e12
                if result[check] is None or slack < result[check]:
                    result[check] = slack
    return result, problems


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

    # Timer setup
    # Clocks are propagated only when the tree is measured, so a placed database
    # times its enables on ideal clocks.
    measure = args.tree == "yes" or (args.tree == "auto" and core_repeaters > 0)

    def tcl(command):
        if design.evalTclString(f"catch {{{command}}} report_clocks_result") != "0":
            fail(f"timer command failed: {command}: {design.evalTclString('set report_clocks_result')}")
        return design.evalTclString("set report_clocks_result")

    kit = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
    masters = {inst.getMaster().getName() for inst in block.getInsts()}
    flavours = sorted({match.group(1) for name in masters
                       for match in [re.search(r"_ASAP7_75t_(SL|L|R)$", name)] if match})
    # The SIMPLE libraries put timing groups on output pins, which the timer ignores
    commands = ["utl::suppress_message STA 1212"]
    commands += [f"read_liberty {path}" for path in liberty_files(kit, args.corner, flavours)]
    for macro in sorted(name for name in masters if name.startswith("fake")):
        commands.append(f"read_liberty {kit}/lib/NLDM/{macro}.lib")
    if not os.path.isfile(args.sdc):
        fail(f"no such file {args.sdc}")
    commands.append(f"read_sdc {args.sdc}")
    if measure:
        commands.append("set_propagated_clock [all_clocks]")
    if args.spef:
        if not os.path.isfile(args.spef):
            fail(f"no such file {args.spef}")
        commands.append(f"read_spef {args.spef}")
    else:
        commands += [f"source {kit}/setRC.tcl", "estimate_parasitics -placement"]
    for command in commands:
        tcl(command)
    timing = Timing(design)
    parasitics = "SPEF " + args.spef if args.spef else "placement parasitics"

    # Tree figures
    if not measure:
        note = "tree figures not measured (no clock tree in the database)"
        print(note)
        if args.require_tree:
            problems.append(note)
    else:
        # A pin without an arrival is a miss, so that one stopped branch does
        # not hide the rest of the report.
        def arrivals(name, pins):
            values = []
            missing = []
            for pin in pins:
                value = timing.getPinArrival(pin, Timing.Rise, Timing.Max)
                if timing.isTimeInf(value):
                    missing.append(f"{pin.getInst().getName()}/{pin.getMTerm().getName()}")
                else:
                    values.append(value * 1e12)
            if missing:
                problems.append(f"{name}: no clock arrival at {len(missing)} of {len(pins)} pins, first {missing[0]}")
            return values

        print(f"tree figures at {args.corner}, propagated clocks, {parasitics}")
        gate_arrivals = {}
        for region in REGIONS:
            if region in core_gates:
                for value in arrivals(f"gate {region}", [core_gates[region]]):
                    gate_arrivals[region] = value
                    print(f"gate {region:8} clock pin arrival {value:7.1f} ps")
        if gate_arrivals:
            spread = max(gate_arrivals.values()) - min(gate_arrivals.values())
            print(f"gate arrival spread {spread:.1f} ps (target at most {GATE_SPREAD:g} ps)")
            if spread > GATE_SPREAD:
                problems.append(f"gate arrival spread {spread:.1f} ps")

        # Insertion and skew
        # Every sink counts, flop and macro clock pins alike. Insertion is the
        # latest arrival, skew the latest minus the earliest; the macro pins'
        # own latest arrival is printed beside them.
        print(f"{'sinks':18} {'flops':>7} {'macros':>6} {'insertion':>10} {'earliest':>9} {'skew':>7} {'latest macro':>12}")
        groups = [(f"clk_core {label}", core_sinks[label], core_macros[label]) for label in ("ungated",) + REGIONS]
        groups += [(clock, [pin for pins in traced[clock][0].values() for pin in pins],
                    [pin for pins in traced[clock][1].values() for pin in pins]) for clock in CLOCKS]
        for name, flops, macro_pins in groups:
            pins = flops + macro_pins
            values = arrivals(name, pins)
            if len(values) < len(pins) or not values:
                continue
            latest = max(values)
            earliest = min(values)
            macro_latest = f"{max(values[len(flops):]):10.1f}ps" if macro_pins else f"{'-':>12}"
            print(f"{name:18} {len(flops):7d} {len(macro_pins):6d} {latest:8.1f}ps {earliest:7.1f}ps "
                  f"{latest - earliest:5.1f}ps {macro_latest}")
            if latest > INSERTION:
                problems.append(f"{name} insertion {latest:.1f} ps")
            if latest - earliest > SKEW:
                problems.append(f"{name} skew {latest - earliest:.1f} ps")

        # Taps
        # A tap is the last trunk net of a group, where the leaf tree begins. Its
        # driver is the last stage or the last delay buffer that the balance added.
        taps = tap_nets(block)
        if taps:
            print(f"{'tap net':32} {'region':8} {'driver':>8} {'flops':>6} {'mean flop':>9}")
        else:
            problems.append("clk_core: no tap nets")
        for region, net in taps:
            source = driver(net)
            sinks = flops_below(net)
            if source is None or not sinks:
                problems.append(f"tap {net.getName()}: {'no driver' if source is None else 'no flop below'}")
                continue
            values = arrivals(f"tap {net.getName()}", [source] + sinks)
            if len(values) < 1 + len(sinks):
                continue
            mean = sum(values[1:]) / len(sinks)
            print(f"{net.getName():32} {region:8} {values[0]:6.1f}ps {len(sinks):6d} {mean:7.1f}ps")

        # Clock pin slew
        # The target holds at TT on every flop clock pin and every macro clock
        # pin of the four clocks; the other corners print their figures only.
        print(f"{'clock pin slew':18} {'pins':>7} {'worst':>9}  worst pin")
        for kind, position in (("flop", 0), ("macro", 1)):
            pins = [pin for clock in CLOCKS for group in traced[clock][position].values() for pin in group]
            worst, where = None, "-"
            for pin in pins:
                value = timing.getPinSlew(pin, Timing.Max) * 1e12
                if worst is None or value > worst:
                    worst, where = value, f"{pin.getInst().getName()}/{pin.getMTerm().getName()}"
            if worst is None:
                problems.append(f"no {kind} clock pin to measure slew on")
                continue
            print(f"{kind + ' clock pins':18} {len(pins):7d} {worst:7.1f}ps  {where}")
            if args.corner == "TT" and worst > SLEW:
                over = sum(1 for pin in pins if timing.getPinSlew(pin, Timing.Max) * 1e12 > SLEW)
                problems.append(f"{over} {kind} clock pins over {SLEW:g} ps of slew at TT, worst {worst:.1f} ps at {where}")

    # Gate enables
    print(f"gate enables at {args.corner}, {'propagated' if measure else 'ideal'} clocks, {parasitics}, {args.sdc}")
    print(f"{'gate':8} {'pin':4} {'setup slack':>11} {'hold slack':>10}  startpoints")
    for region in REGIONS:
        if region not in core_gates:
            continue
        gate = core_gates[region].getInst().getName()
        for pin in ENABLE_PINS:
            result, misses = time_enable(tcl, gate, pin)
            problems += [f"gate {region} {miss}" for miss in misses]
            if result is None:
                continue
            if "constant" in result:
                print(f"{region:8} {pin:4} held at {result['constant']} by case analysis, not timed")
                if pin == "ENA" or result["constant"] == "1":
                    problems.append(f"gate {region} {pin} held at {result['constant']} by case analysis")
                continue
            setup = "-" if result["setup"] is None else f"{result['setup']:.1f}ps"
            hold = "-" if result["hold"] is None else f"{result['hold']:.1f}ps"
            print(f"{region:8} {pin:4} {setup:>11} {hold:>10}  {' '.join(result['starts'])}")
            if result["setup"] is not None and result["setup"] < 0:
                problems.append(f"gate {region} {pin} setup slack {result['setup']:.1f} ps")

    if problems:
        for problem in problems:
            print(f"  miss: {problem}")
        fail(f"gated share {share:.1f}%, {len(problems)} misses")
    tree = "tree within target" if measure else "tree not measured"
    print(f"report_clocks: PASS gated share {share:.1f}%, {tree}")


if __name__ == "__main__":
    main()
