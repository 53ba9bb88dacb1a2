"""fossano_onu's floorplan, placement and scan chains against the plan (under openroad -python)."""

import re
import sys
import tomllib
from pathlib import Path

import odb

UTILIZATION = 0.54
ASPECT = 1.6
FROZEN_ROWS = 699
FROZEN_SITES = 5592
UTILIZATION_MISS = "floorplan_utilization"
CHANNEL_UM = (9.0, 11.0)
MACRO_HALO_UM = 1.0
TOP_SIGNAL_LAYER = "M7"
PIN_LAYERS = {"M4", "M5"}
SYNC_FIRST = re.compile(r"sync_q1(\[\d+\])?_reg$")

results = []


def check(name, ok, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  {name}" + (f": {detail}" if detail else ""))


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    return db, block, block.getDbUnitsPerMicron()


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def is_tap(inst):
    return inst.getMaster().getType() == "CORE_WELLTAP"


def settings():
    config = Path("flow/config.mk").read_text()
    chains = re.search(r"^SCAN_CHAINS\s*:?=\s*(.+)$", config, re.M).group(1).split()
    setup = Path("flow/setup.tcl").read_text()
    layers = {name: value for name, value in re.findall(r"^set (signal_layers|clock_layers) (\S+)", setup, re.M)}
    limits = tomllib.loads(Path("signoff/fossano_onu.limits.toml").read_text())
    return [(clock, int(count)) for clock, count in (entry.split(":") for entry in chains)], layers, limits


def listed_misses(path):
    """Keys of the open items in a signoff/pending file."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        print(f"FAIL  pending list unreadable: {error}")
        sys.exit(2)
    return {line.split()[0] for line in text.splitlines() if line.strip()}


# Outline and utilization at the floorplan
# The outline was fixed at RTL freeze. A later netlist keeps it, so a utilization
# away from 54% is a miss, which passes here only while signoff/pending lists it.
def check_outline(block, dbu, limits, misses):
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    check("outline 1.6:1, long axis east-west", abs(aspect - ASPECT) <= 0.01 * ASPECT, f"{die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {aspect:.3f}")
    site = block.getRows()[0].getSite()
    rows = core.dy() / site.getHeight()
    sites = core.dx() / site.getWidth()
    check(f"core of {FROZEN_ROWS} rows of {FROZEN_SITES} sites, as fixed at RTL freeze",
          (rows, sites) == (FROZEN_ROWS, FROZEN_SITES), f"{rows:g} rows of {sites:g} sites")
    die_area = die.dx() * die.dy() / dbu / dbu
    die_limit = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    check("die area within the limit", len(die_limit) == 1 and die_area <= die_limit[0],
          f"{die_area:.1f} um2 against {die_limit[0] if die_limit else 'no limit found'}")
    used = sum(area_um2(inst.getMaster(), dbu) for inst in block.getInsts() if not is_tap(inst))
    core_area = core.dx() * core.dy() / dbu / dbu
    utilization = used / core_area
    name = "utilization 54% within a point"
    detail = f"{100 * utilization:.2f}%"
    if abs(utilization - UTILIZATION) > 0.01 and UTILIZATION_MISS in misses:
        print(f"MISS  {name}: {detail}, listed in signoff/pending as {UTILIZATION_MISS}")
    else:
        check(name, abs(utilization - UTILIZATION) <= 0.01, detail)


# Macros: count, grid, core, halos and orientation
def check_macros(block, dbu):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    by_master = {}
    for inst in macros:
        by_master.setdefault(inst.getMaster().getName(), []).append(inst)
    counts = {name: len(insts) for name, insts in by_master.items()}
    check("macros 16 banks, 2 descriptor RAMs, 1 codeword RAM",
          counts == {"fakeram_256x64": 16, "fakeram7_256x32": 2, "fakeregfile_128x64": 1}, str(counts))

    outside = [m.getName() for m in macros if not (core.xMin() <= m.getBBox().xMin() and m.getBBox().xMax() <= core.xMax()
                                                  and core.yMin() <= m.getBBox().yMin() and m.getBBox().yMax() <= core.yMax())]
    check("macros inside the core", not outside, " ".join(outside))
    off_grid = [m.getName() for m in macros
                if (m.getBBox().xMin() - core.xMin()) % site.getWidth() or (m.getBBox().yMin() - core.yMin()) % site.getHeight()]
    check("macros on the placement grid", not off_grid, " ".join(off_grid))
    loose = [m.getName() for m in macros if m.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    check("macros fixed", not loose, " ".join(loose))

    overlaps = []
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a, b = macros[first].getBBox(), macros[second].getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlaps.append(f"{macros[first].getName()}/{macros[second].getName()}")
    check("macros do not overlap", not overlaps, " ".join(overlaps))

    halo = int(round(MACRO_HALO_UM * dbu))
    intruders = []
    for row in block.getRows():
        box = row.getBBox()
        for macro in macros:
            m = macro.getBBox()
            if box.xMin() < m.xMax() + halo and m.xMin() - halo < box.xMax() and box.yMin() < m.yMax() + halo and m.yMin() - halo < box.yMax():
                intruders.append(row.getName())
                break
    check(f"no placement row within {MACRO_HALO_UM} um of a macro", not intruders, f"{len(intruders)} rows, first {intruders[:3]}")

    banks = by_master.get("fakeram_256x64", [])
    rows = sorted({b.getBBox().yMin() for b in banks})
    check("banks in two rows", len(rows) == 2 and all(sum(b.getBBox().yMin() == y for b in banks) == 8 for y in rows))
    if len(rows) != 2:
        return
    lower, upper = rows
    array_top = max(b.getBBox().yMax() for b in banks)
    array_bottom = min(b.getBBox().yMin() for b in banks)
    wrong = []
    clocks_inside = []
    gaps = []
    for y, expected in ((upper, ["MY", "R0"]), (lower, ["R180", "MX"])):
        row = sorted((b for b in banks if b.getBBox().yMin() == y), key=lambda b: b.getBBox().xMin())
        for index, bank in enumerate(row):
            if bank.getOrient() != expected[index % 2]:
                wrong.append(f"{bank.getName()} {bank.getOrient()} (want {expected[index % 2]})")
            clock = bank.findITerm("clk").getBBox()
            edge = array_top if y == upper else array_bottom
            if abs((clock.yMin() + clock.yMax()) / 2 - edge) > 0.5 * dbu:
                clocks_inside.append(bank.getName())
        for pair in range(0, len(row) - 1, 2):
            gaps.append((row[pair + 1].getBBox().xMin() - row[pair].getBBox().xMax()) / dbu)
    check("bank orientation: upper MY R0, lower R180 MX", not wrong, "; ".join(wrong))
    check("bank clock pins on the array's outer edges", not clocks_inside, " ".join(clocks_inside))
    check(f"pin channels {CHANNEL_UM[0]} to {CHANNEL_UM[1]} um wide", all(CHANNEL_UM[0] <= gap <= CHANNEL_UM[1] for gap in gaps),
          " ".join(f"{gap:.2f}" for gap in gaps))

    west = min(b.getBBox().xMin() for b in banks)
    east = max(b.getBBox().xMax() for b in banks)
    descriptors = by_master.get("fakeram7_256x32", [])
    codewords = by_master.get("fakeregfile_128x64", [])
    ordered = sorted(descriptors, key=lambda d: -d.getBBox().yMin())
    check("descriptor RAMs a column west of the banks, R0 over MX",
          all(d.getBBox().xMax() <= west for d in descriptors) and len({d.getBBox().xMin() for d in descriptors}) == 1
          and [d.getOrient() for d in ordered] == ["R0", "MX"], " ".join(f"{d.getName()} {d.getOrient()}" for d in ordered))
    check("codeword RAM east of the banks, pins east (MY)",
          all(c.getBBox().xMin() >= east and c.getOrient() == "MY" for c in codewords))


# Pins by edge and layer
def pin_side(box, die):
    sides = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
             "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(sides, key=sides.get)


def wanted_side(name):
    if name.startswith("uni_"):
        return "west"
    if name.startswith("sd_") or name in ("clk_rx", "clk_tx", "rst_rx_n", "rst_tx_n"):
        return "east"
    if name in ("VDD", "VSS"):
        return None
    return "north"


def check_pins(block, dbu):
    die = block.getDieArea()
    misplaced = []
    wrong_layer = []
    clock_x = None
    for bterm in block.getBTerms():
        name = bterm.getName()
        side = wanted_side(name)
        if side is None:
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            misplaced.append(f"{name} unplaced")
            continue
        box = pins[0].getBoxes()[0]
        if pin_side(box, die) != side:
            misplaced.append(f"{name} {pin_side(box, die)}")
        if box.getTechLayer().getName() not in PIN_LAYERS:
            wrong_layer.append(f"{name} {box.getTechLayer().getName()}")
        if name == "clk_core":
            clock_x = (box.xMin() + box.xMax()) / 2
    check("pins: uni_* west, SerDes east, the rest north", not misplaced, " ".join(misplaced[:8]))
    check("signal pins on M4 and M5", not wrong_layer, " ".join(wrong_layer[:8]))
    middle = (die.xMin() + die.xMax()) / 2
    check("clk_core at the middle of the north edge", clock_x is not None and abs(clock_x - middle) <= 0.02 * die.dx(),
          "" if clock_x is None else f"{(clock_x - middle) / dbu:+.2f} um from the middle")

    supplies = []
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = set() if bterm is None else {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {"M9"}:
            supplies.append(f"{name} {sorted(layers)}")
    check("supply pins on the M9 straps", not supplies, " ".join(supplies))


# Routing layers of the flow and of the database
def check_layers(block, layers, limits):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    setting_tops = {key: value.split("-")[-1] for key, value in layers.items()}
    check("flow routes signals and clocks on M1 to M7",
          set(layers) == {"signal_layers", "clock_layers"} and all(tech.findLayer(value).getRoutingLevel() == top for value in setting_tops.values())
          and limits.get("routing", {}).get("top_layer") == TOP_SIGNAL_LAYER, str(layers))
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes():
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.append(net.getName())
                break
    check("no signal wire above M7", not high, " ".join(high[:5]))


# Channel mouths
def check_blockages(block, dbu):
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    check("soft blockages over the eight channel mouths", len(soft) >= 8, f"{len(soft)} found")


# Scan chains
def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def next_stage(inst):
    """The one scan flop whose D the flop's QN reaches through buffers and inverters."""
    found = []
    nets = [inst.findITerm("QN").getNet()]
    while nets:
        net = nets.pop()
        if net is None:
            continue
        for term in net.getITerms():
            if term.isOutputSignal():
                continue
            load = term.getInst()
            master = load.getMaster().getName()
            if master.startswith("SDFH") and term.getMTerm().getName() == "D":
                found.append(load)
            elif re.match(r"(BUF|INV|HB)", master):
                nets.append(load.getFirstOutput().getNet())
    return found[0] if len(found) == 1 else None


def buffered_fanout(net):
    """Scan inputs and ports that a net reaches through buffers and inverters, which repair may add."""
    inputs, ports, nets = [], [], [net]
    while nets:
        current = nets.pop()
        ports += [bterm.getName() for bterm in current.getBTerms()]
        for term in current.getITerms():
            if term.isOutputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            if term.getMTerm().getName() == "SI":
                inputs.append(term)
            elif re.match(r"(BUF|INV|HB)", master) and inst.getFirstOutput().getNet() is not None:
                nets.append(inst.getFirstOutput().getNet())
    return inputs, ports


def check_scan(block, chains):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFFH|DFFL", inst.getMaster().getName())]
    check("every edge flop is a scan flop", not plain, f"{len(plain)} plain flops, first {plain[:3]}")

    expected = []
    for clock, count in chains:
        expected += [clock] * count
    seen = {}
    problems = []
    domains = {}
    for number, clock in enumerate(expected):
        start = block.findBTerm(f"scan_in[{number}]")
        end = block.findBTerm(f"scan_out[{number}]")
        if start is None or end is None or start.getNet() is None:
            problems.append(f"chain {number}: port missing or open")
            continue
        net = start.getNet()
        order = []
        while True:
            loads, ports = buffered_fanout(net)
            loads = [term for term in loads if term.getInst().getName() in flops]
            if end.getName() in ports and not loads:
                break
            if len(loads) != 1:
                problems.append(f"chain {number}: {len(loads)} scan inputs behind net {net.getName()}")
                break
            inst = loads[0].getInst()
            if inst.getName() in seen:
                problems.append(f"chain {number}: {inst.getName()} already on chain {seen[inst.getName()]}")
                break
            seen[inst.getName()] = number
            order.append(inst)
            net = inst.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {number}: {inst.getName()} QN open")
                break
        clocks = {clock_port(inst.findITerm("CLK")) for inst in order}
        domains[number] = clocks
        if clocks != {clock}:
            problems.append(f"chain {number}: clocks {sorted(map(str, clocks))}, want {clock}")
        for index, inst in enumerate(order):
            if SYNC_FIRST.search(inst.getName()):
                partner = next_stage(inst)
                if partner is None or index + 1 >= len(order) or order[index + 1].getName() != partner.getName():
                    problems.append(f"chain {number}: synchronizer stage {inst.getName()} not followed by its second stage")
    check(f"{len(expected)} chains stitched, one clock each, as flow/config.mk sets", not problems, "; ".join(problems[:6]))
    missing = sorted(set(flops) - set(seen))
    check("every scan flop on one chain", not missing, f"{len(missing)} left out, first {missing[:3]}")
    lengths = [sum(1 for chain in seen.values() if chain == number) for number in range(len(expected))]
    print("      chain lengths " + " ".join(map(str, lengths)))


def main():
    arguments = sys.argv[1:]
    pending = "signoff/pending"
    if len(arguments) == 4 and arguments[2] == "--pending":
        pending = arguments[3]
        arguments = arguments[:2]
    if len(arguments) != 2:
        print("usage: check_floorplan.py FLOORPLAN.odb PLACED.odb [--pending FILE]")
        sys.exit(2)
    chains, layers, limits = settings()

    _, floorplan, dbu = load(arguments[0])
    check_outline(floorplan, dbu, limits, listed_misses(pending))

    _, placed, dbu = load(arguments[1])
    check_macros(placed, dbu)
    check_pins(placed, dbu)
    check_blockages(placed, dbu)
    check_layers(placed, layers, limits)
    check_scan(placed, chains)

    failed = results.count(False)
    print(f"check_floorplan: {results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
