#!/usr/bin/env python3
"""Cell count by threshold flavour, from a database (.odb) or a Verilog netlist.

The SLVT share is taken over logic cells only. Macros, taps, fill and other
physical-only cells are counted apart and left out of the share.
"""

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = {
    "tap": re.compile(r"^TAPCELL"),
    "fill": re.compile(r"^(FILLER|FILL)"),
    "decap": re.compile(r"^DECAP"),
}
MACRO = re.compile(r"^fake(ram|regfile)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam", "specify", "endspecify"}


def fail(message):
    print(f"report_vt: FAIL {message}")
    sys.exit(1)


def masters_from_odb(path):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None:
        fail(f"cannot read database {path}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    counts = collections.Counter()
    kinds = {}
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        counts[master.getName()] += 1
        kinds[master.getName()] = "block" if master.isBlock() else master.getType()
    return counts, kinds


def masters_from_verilog(path):
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        body = match.group(2)
        counts = collections.Counter()
        for statement in body.split(";"):
            statement = statement.strip()
            found = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(",
                             statement, flags=re.S)
            if found and found.group(1) not in KEYWORDS:
                counts[found.group(1)] += 1
        modules[match.group(1)] = counts
    if not modules:
        fail(f"no module found in {path}")

    # The top is the module that nobody instantiates
    used = set()
    for counts in modules.values():
        used.update(counts)
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"cannot tell the top module of {path}: {tops}")

    def flatten(name, seen):
        if name in seen:
            fail(f"module {name} instantiates itself")
        total = collections.Counter()
        for child, count in modules[name].items():
            if child in modules:
                for leaf, leaf_count in flatten(child, seen | {name}).items():
                    total[leaf] += count * leaf_count
            else:
                total[child] += count
        return total

    return flatten(tops[0], set()), {}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design", help="database (.odb) or Verilog netlist (.v)")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    path = pathlib.Path(args.design)
    if not path.is_file():
        fail(f"no such file {path}")

    # A database needs the odb module, which only openroad's Python has
    if path.suffix == ".odb":
        try:
            import odb  # noqa: F401
        except ImportError:
            if os.environ.get("REPORT_VT_UNDER_OPENROAD"):
                fail("openroad -python has no odb module")
            command = ["openroad", "-python", "-no_splash", "-exit", __file__] + sys.argv[1:]
            environment = dict(os.environ, REPORT_VT_UNDER_OPENROAD="1")
            try:
                sys.exit(subprocess.run(command, env=environment).returncode)
            except FileNotFoundError:
                fail("openroad is not installed, and the database needs it")
        counts, kinds = masters_from_odb(path)
    else:
        counts, kinds = masters_from_verilog(path)

    # Sort the masters
    flavour_counts = collections.Counter()
    excluded = collections.Counter()
    unknown = collections.Counter()
    for master, count in counts.items():
        kind = kinds.get(master, "")
        physical = [name for name, pattern in PHYSICAL.items() if pattern.match(master)]
        if kind == "block" or MACRO.match(master):
            excluded["macro"] += count
        elif physical:
            excluded[physical[0]] += count
        elif kind and kind != "CORE" and not kind.startswith("CORE_TIE"):
            excluded[f"physical ({kind})"] += count
        elif KIT_CELL.match(master):
            flavour_counts[FLAVOURS[KIT_CELL.match(master).group(2)]] += count
        else:
            unknown[master] += count

    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        fail(f"{sum(unknown.values())} cells of no known flavour or class: {names}")
    logic = sum(flavour_counts.values())
    if logic == 0:
        fail(f"no logic cells in {path}")

    # Report
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"{flavour:8} {flavour_counts[flavour]:8d} {100.0 * flavour_counts[flavour] / logic:6.2f}%")
    print(f"{'logic':8} {logic:8d}")
    for name, count in sorted(excluded.items()):
        print(f"{name:8} {count:8d}  not in the share")
    share = 100.0 * flavour_counts["SLVT"] / logic
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"report_vt: {verdict} SLVT {share:.2f}% of {logic} logic cells (limit {args.limit:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
