#!/usr/bin/env python3
"""Write doc/timing_summary.rst from a sign-off run of fossano_onu."""

import argparse
import ast
import json
import operator
import os
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = {"max": "setup", "min": "hold"}
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")
SCRIPT = "scripts/timing_summary.py"

NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
PORT_SKEW = re.compile(rf"^({NUMBER}) ns \(at most ({NUMBER})\), (\S+) at ({NUMBER}), mean ({NUMBER}); "
                       r"(\d+) of (\d+) port registers over$")
PORT_SLACK = re.compile(rf"^({NUMBER}) ns \(at least ({NUMBER})\), (\S+) to (\S+)$")
PORT_ITEM = re.compile(r"^(input|output)_(setup|hold)/(\w+)/(\w+)$")
CLOCK_SLEW = re.compile(rf"^({NUMBER}) ps \(at most ({NUMBER})\), (\S+); (\d+) of (\d+) pins over$")
ELECTRICAL = re.compile(rf"^(\d+) pins over; worst (\S+) ({NUMBER}) (ns|ps|fF|pF) \(at most ({NUMBER})\)")
TREE_HEADER = re.compile(r"^tree figures at (\w+), propagated clocks, (?:SPEF (\S+)|placement parasitics)$")
TREE_ROW = re.compile(rf"^(clk_\w+(?: \w+)?)\s+(\d+)\s+(\d+)\s+({NUMBER})ps\s+({NUMBER})ps\s+({NUMBER})ps\s+"
                      rf"(?:({NUMBER})ps|-)$")


def fail(message):
    print(f"timing_summary: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def ps(value):
    return f"{value:.1f}"


def join(words):
    words = list(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def literal(name):
    return f"``{name}``"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if not str(row[0]).strip():
            fail(f"table row without a first cell: {row}")
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# Sign-off report
def load_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        fail(f"{path} is not JSON: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict) or not isinstance(report.get("figures"), dict):
        fail(f"{path} has no checks or figures")
    for name in ("slack", "clocks", "electrical"):
        check = checks.get(name)
        if not check or not check.get("items"):
            fail(f"{path} has no items of the {name} check, so that check did not run")
    return report


def items(report, check):
    found = {}
    for item in report["checks"][check]["items"]:
        if "name" not in item or "text" not in item or "status" not in item:
            fail(f"an item of the {check} check lacks a name, text or status: {item}")
        found[item["name"]] = item
    return found


def figure(report, name):
    if name not in report["figures"]:
        fail(f"report.json has no figure {name}")
    return report["figures"][name]


# Timer facts
def read_facts(path):
    facts = {"slacks": [], "sinks": {}, "outputs": {}, "inputs": set(), "calls": [], "worst": {}, "clocks": {}}
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "slack":
                    side, role, port, value, end, start = fields[1:]
                    facts["slacks"].append((side, role, port == "1", float(value) * 1000, end, start))
                elif kind == "sink":
                    facts["sinks"].setdefault(fields[2].rpartition("/")[0], set()).add(fields[1])
                elif kind == "sdc" and fields[1] == "set_output_delay":
                    clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
                    port = fields[-1].removeprefix("ports:")
                    facts["outputs"].setdefault(port, set()).add(clock)
                elif kind == "sdc" and fields[1] == "set_input_delay":
                    facts["inputs"].add(fields[-1].removeprefix("ports:"))
                elif kind == "call":
                    facts["calls"].append((fields[1], fields[2]))
                elif kind == "worst":
                    facts["worst"][fields[1]] = float(fields[2]) * 1000
                elif kind == "clock":
                    facts["clocks"][fields[1]] = float(fields[2]) * 1000
                elif kind == "end":
                    ended = True
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot read this {kind} line")
    if not ended:
        fail(f"{path} has no end line, so the timer stopped early")
    if not facts["slacks"] or not facts["clocks"]:
        fail(f"{path} has no slack or clock lines")
    for side in CHECKS:
        if side not in facts["worst"]:
            fail(f"{path} has no worst {side} slack")
    return facts


# Macro pins and clock gating checks have no sink line. The audit that sign-off
# runs at the slow corner lists every endpoint under its launch and capture
# clocks, and the capture clock does not change between corners of one mode.
def read_audit(folder):
    captures = {}
    for corner in CORNERS:
        path = folder / corner / "audit.tsv"
        if not path.is_file():
            continue
        for line in read_text(path).splitlines():
            fields = line.split("\t")
            if fields[0] in ("before-pair", "after-pair"):
                if len(fields) < 4:
                    fail(f"{path}: a {fields[0]} line without endpoints")
                for end in fields[3:]:
                    captures.setdefault(end, set()).add(fields[2])
    return captures


# Endpoint slacks have no clock. A register endpoint takes the clock of its
# instance's sink line, and an output port the clock of its output delay. An
# endpoint that no clock captures, behind a port without an input delay, is
# timed by a max delay from that port alone (the reset ports' gating checks).
UNCLOCKED = "none (max delay)"


def endpoint_clocks(facts, audit, where):
    result = []
    missing = []
    for side, role, port, value, end, start in facts["slacks"]:
        if port:
            clocks = facts["outputs"].get(end)
        else:
            clocks = facts["sinks"].get(end.rpartition("/")[0]) or audit.get(end)
        if clocks:
            result.append((side, "/".join(sorted(clocks)), value))
        elif "/" not in start and start not in facts["inputs"] and start not in facts["outputs"]:
            result.append((side, UNCLOCKED, value))
        else:
            missing.append(end)
    if missing:
        fail(f"{where}: {len(missing)} endpoints have no capture clock in sta.tsv or audit.tsv, "
             f"first {missing[0]}")
    return result


def slack_summary(attributed):
    summary = {}
    for side, clock, value in attributed:
        entry = summary.setdefault((side, clock), {"wns": value, "tns": 0.0, "misses": 0, "endpoints": 0})
        entry["wns"] = min(entry["wns"], value)
        entry["endpoints"] += 1
        if value < 0:
            entry["tns"] += value
            entry["misses"] += 1
    return summary


# Worst paths of the timer's reports
def read_paths(path):
    text = read_text(path)
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)[1:]
    if not blocks:
        fail(f"{path} holds no path")
    paths = []
    for block in blocks:
        start = block.split()[1]
        end = re.search(r"(?m)^Endpoint: (\S+)", block)
        group = re.search(r"(?m)^Path Group: (.+)$", block)
        slack = re.search(rf"(?m)^\s+({NUMBER})\s+slack \((?:MET|VIOLATED)\)", block)
        if not (end and group and slack):
            fail(f"{path}: cannot read the path from {start}")
        paths.append((group.group(1).strip(), float(slack.group(1)) * 1000, start, end.group(1)))
    return paths


# Project clock report
def read_clock_report(path, corner, spef):
    lines = read_text(path).splitlines()
    tree = {}
    misses = []
    verdict = None
    timed = None
    in_tree = False
    for line in lines:
        header = TREE_HEADER.match(line)
        if header:
            timed = header
            continue
        if re.match(r"^sinks\s+flops\s+macros\s+insertion\s+earliest\s+skew\s+latest macro$", line):
            in_tree = True
            continue
        row = TREE_ROW.match(line) if in_tree else None
        if row:
            tree[row.group(1)] = (int(row.group(2)) + int(row.group(3)), float(row.group(4)), float(row.group(5)),
                                  float(row.group(6)))
            continue
        in_tree = False
        if line.strip().startswith("miss: "):
            misses.append(line.strip().removeprefix("miss: "))
        elif line.startswith("report_clocks: "):
            verdict = line.removeprefix("report_clocks: ")
    if verdict is None:
        fail(f"{path} has no verdict line, so the clock report stopped early")
    if timed is None or not tree:
        fail(f"{path} has no tree figures")
    if timed.group(1) != corner:
        fail(f"{path} was timed at {timed.group(1)}, not {corner}")
    if timed.group(2) is None or os.path.realpath(timed.group(2)) != os.path.realpath(spef):
        fail(f"{path} was timed on {timed.group(2) or 'placement parasitics'}, not on this run's {spef}")
    return {"tree": tree, "misses": misses, "verdict": verdict}


# Exceptions of the SDC
def tcl_words(text):
    words = []
    depth = 0
    current = ""
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def resolve(word, variables):
    for _ in range(5):
        expanded = re.sub(r"\$(\w+)(?![\w(])", lambda found: variables.get(found.group(1), found.group(0)), word)
        if expanded == word:
            break
        word = expanded
    return word


def objects(word, variables):
    word = resolve(word, variables)
    found = re.fullmatch(r"\[get_(?:cells|ports|pins|clocks|nets)\s+(.*)\]", word)
    if found:
        word = found.group(1).strip()
    return word.strip("{}")


ALLOWED = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}


def evaluate(node):
    if isinstance(node, ast.Expression):
        return evaluate(node.body)
    if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
        return node.value
    if isinstance(node, ast.BinOp) and type(node.op) in ALLOWED:
        return ALLOWED[type(node.op)](evaluate(node.left), evaluate(node.right))
    if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id in ("min", "max"):
        return {"min": min, "max": max}[node.func.id](*(evaluate(argument) for argument in node.args))
    raise ValueError("not a plain expression")


# A value such as $gray_rx or $period(clk_core) is shown in ps for every mode,
# from the periods that the timer held in that mode.
def value_text(word, variables, periods):
    text = resolve(word, variables)
    shown = {}
    for mode, clocks in periods.items():
        expression = re.sub(r"\$period\((\w+)\)", lambda found: str(clocks.get(found.group(1), "nan")), text)
        expression = re.sub(r"^\[expr\s*\{(.*)\}\]$", r"\1", expression)
        try:
            shown[mode] = evaluate(ast.parse(expression, mode="eval"))
        except (SyntaxError, ValueError, TypeError):
            return word
    if len(set(shown.values())) == 1:
        return f"{next(iter(shown.values())):g} ps"
    return ", ".join(f"{value:g} ps ({mode})" for mode, value in shown.items())


def read_exceptions(folder):
    found = []
    files = sorted(folder.glob("*.sdc"))
    if not files:
        fail(f"no SDC files in {folder}")
    for path in files:
        variables = {}
        heading = None
        note = None
        block = []
        lines = read_text(path).splitlines()
        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            if stripped.startswith("#"):
                block.append(stripped.lstrip("#").strip())
                continue
            if block:
                heading = block[0]
                if len(block) > 1:
                    note = (block[0], " ".join(block[1:]))
                block = []
            code, _, trailing = stripped.partition(";#")
            words = tcl_words(code)
            if not words:
                continue
            if words[0] == "set" and len(words) == 3:
                variables[words[1]] = words[2]
            elif words[0] == "foreach" and len(words) >= 3:
                variables[words[1]] = words[2].strip("{}")
            elif words[0] in EXCEPTIONS:
                found.append({"file": path.name, "line": number, "command": words[0], "words": words[1:],
                              "variables": dict(variables), "reason": trailing.strip(), "heading": heading,
                              "note": note})
    return found


def exception_rows(exceptions, applied, periods):
    written = {(entry["command"], entry["file"], entry["line"]) for entry in exceptions}
    for mode in MODES:
        for command, file, line in sorted(applied[mode] - written):
            fail(f"mode {mode} applied {command} at {file}:{line}, which the SDC here does not hold there, "
                 f"so the SDC differs from the one that was timed")
    rows = []
    notes = []
    last_heading = None
    for entry in exceptions:
        where = (entry["file"], entry["line"])
        modes = [mode for mode in MODES if (entry["command"],) + where in applied[mode]]
        if not modes:
            fail(f"{entry['file']}:{entry['line']} {entry['command']} is in no mode of the run, so the SDC "
                 f"differs from the one that was timed")
        if not entry["reason"] and not entry["heading"]:
            fail(f"{entry['file']}:{entry['line']} {entry['command']} has no written reason")
        options = []
        value = ""
        source = target = ""
        words = entry["words"]
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("-from", "-to", "-through") and index + 1 < len(words):
                text = objects(words[index + 1], entry["variables"])
                if word == "-from":
                    source = text
                elif word == "-to":
                    target = text
                else:
                    options.append(f"through {text}")
                index += 2
                continue
            if word.startswith("-"):
                options.append(word.lstrip("-"))
            else:
                value = value_text(word, entry["variables"], periods)
            index += 1
        kind = entry["command"].removeprefix("set_").replace("_", " ")
        options = ["ignoring clock latency" if option == "ignore_clock_latency" else option for option in options]
        shown = " ".join([kind] + ([value] if value else []) + options)
        heading = entry["heading"] if entry["heading"] != last_heading else ""
        last_heading = entry["heading"]
        rows.append([f"{entry['file'].removeprefix('fossano_onu_').removesuffix('.sdc')}:{entry['line']}",
                     heading, shown, literal(source) if source else "any", literal(target) if target else "any",
                     entry["reason"] or "(the group's)", ", ".join(modes)])
        if entry["note"] and entry["note"] not in notes:
            notes.append(entry["note"])
    return rows, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="out folder of a sign-off run")
    parser.add_argument("--run", required=True, help="name of the run, e.g. r17")
    parser.add_argument("--commit", required=True, help="commit the run was made from")
    parser.add_argument("--clocks", type=Path, help="folder of the project's clocks_<corner>.txt reports")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--out", type=Path, default=Path("doc/timing_summary.rst"))
    args = parser.parse_args()

    report = load_report(args.signoff)
    slack_items = items(report, "slack")
    clock_items = items(report, "clocks")
    electrical_items = items(report, "electrical")

    # Slacks by capture clock
    summaries = {}
    paths = {}
    applied = {mode: set() for mode in MODES}
    periods = {}
    clocks = []
    for mode in MODES:
        audit = read_audit(args.signoff / "timing" / mode)
        for corner in CORNERS:
            folder = args.signoff / "timing" / mode / corner
            facts = read_facts(folder / "sta.tsv")
            periods[mode] = facts["clocks"]
            clocks += [clock for clock in facts["clocks"] if clock not in clocks]
            summary = slack_summary(endpoint_clocks(facts, audit, f"{mode}/{corner}"))
            for side, check in CHECKS.items():
                worst = min(entry["wns"] for (entry_side, _), entry in summary.items() if entry_side == side)
                if abs(worst - facts["worst"][side]) > 0.001:
                    fail(f"{mode}/{corner}: the worst {check} endpoint is {worst:.3f} ps, the timer's worst "
                         f"{facts['worst'][side]:.3f} ps")
                recorded = report["figures"].get(f"{check}_slack_{mode}_{corner}_ns")
                if recorded is not None and abs(recorded * 1000 - worst) > 0.001:
                    fail(f"{mode}/{corner}: report.json records {check} slack {recorded * 1000:.3f} ps, "
                         f"the endpoints give {worst:.3f} ps")
            summaries[(mode, corner)] = summary
            for call, site in facts["calls"]:
                innermost = site.split("|")[0]
                file, _, line = innermost.rpartition(":")
                if call in EXCEPTIONS and line.isdigit():
                    applied[mode].add((call, os.path.basename(file), int(line)))
            for side, check in CHECKS.items():
                paths[(mode, corner, check)] = read_paths(folder / f"{check}.rpt")

    lines = [f".. Generated by {SCRIPT} from a sign-off run. Regenerate it rather than edit it.", "",
             "Timing summary", "==============", ""]
    verdict = report.get("verdict")
    if verdict is None:
        fail("report.json has no verdict")
    statuses = {}
    for name in ("slack", "clocks", "electrical"):
        statuses.setdefault(report["checks"][name].get("status", "without a status"), []).append(name)
    phrases = []
    for status, names in statuses.items():
        subject = join(names)
        verb = {"pass": "passes", "fail": "fails"}.get(status, f"ends as {status}")
        if len(names) > 1:
            verb = {"pass": "pass", "fail": "fail"}.get(status, f"end as {status}")
        phrases.append(f"the {subject} {'check' if len(names) == 1 else 'checks'} {verb}")
    lines += [f"This page sums up the timing of sign-off run {args.run}, made at commit {args.commit}, in both "
              f"modes (func and shift) at the SS, TT and FF corners. The run's verdict is {verdict}, and "
              f"{join(phrases)}. {SCRIPT} wrote the page from the run's report.json and timer output. "
              f"Times are in ps.", ""]

    # Clocks
    lines += ["Clocks", "------", "", "The periods that the timer held in each mode:", ""]
    lines += table(["Clock"] + [f"Period, {mode}" for mode in MODES],
                   [[clock] + [f"{periods[mode][clock]:g}" if clock in periods[mode] else "none" for mode in MODES]
                    for clock in clocks])
    lines.append("")

    # Endpoint slacks
    lines += ["Endpoint slack", "--------------", "",
              "Each endpoint counts under the clock that captures it. A cell gives the worst slack, the sum of "
              "the negative slacks and the number of endpoints that miss (WNS / TNS / misses). Setup includes "
              "recovery and output setup checks, and hold includes removal and output hold. An endpoint that "
              f"no clock captures, timed only by a max delay from an input port, counts under {UNCLOCKED}.", ""]
    for side, check in CHECKS.items():
        captures = {clock for summary in summaries.values() for (entry_side, clock) in summary if entry_side == side}
        extra = sorted(captures - set(clocks) - {UNCLOCKED})
        if extra:
            fail(f"endpoints captured by more than one clock: {', '.join(extra)}")
        columns = clocks + ([UNCLOCKED] if UNCLOCKED in captures else [])
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                summary = summaries[(mode, corner)]
                row = [f"{mode} {corner}"]
                for clock in columns:
                    entry = summary.get((side, clock))
                    row.append("no endpoint" if entry is None else
                               f"{ps(entry['wns'])} / {ps(entry['tns']) if entry['misses'] else 0} / {entry['misses']}")
                rows.append(row)
        lines += [f"{check.capitalize()}:", ""] + table(["Mode, corner"] + columns, rows) + [""]

    # Worst paths
    lines += ["Worst paths", "-----------", "",
              "The table gives the worst path of each path group of the timer over the three corners. The path "
              "delay group holds the paths under a max delay exception.", ""]
    rows = []
    for mode in MODES:
        for check in CHECKS.values():
            worst = {}
            for corner in CORNERS:
                for group, slack, start, end in paths[(mode, corner, check)]:
                    if group not in worst or slack < worst[group][0]:
                        worst[group] = (slack, corner, start, end)
            for group in sorted(worst, key=lambda name: (name == "path delay", name)):
                slack, corner, start, end = worst[group]
                rows.append([mode, check, group, corner, ps(slack), literal(start), literal(end)])
    lines += table(["Mode", "Check", "Group", "Corner", "Slack", "Startpoint", "Endpoint"], rows) + [""]

    # Port budgets
    lines += ["Port budgets", "------------", "",
              "Sign-off holds the clock arrival at the registers behind the ports of each clock within a "
              "limit of the mean arrival, and times every output against its output delay. Inputs are "
              "timed at their first register and count in the endpoint tables above.", ""]
    skews = {}
    for name, item in clock_items.items():
        if not name.startswith("port_skew/"):
            continue
        parts = name.split("/")
        found = PORT_SKEW.match(item["text"])
        if len(parts) != 4 or not found:
            fail(f"cannot read clocks item {name}: {item['text']}")
        skews[(parts[1], parts[3], parts[2])] = (float(found.group(1)) * 1000, float(found.group(2)) * 1000,
                                                 int(found.group(6)), int(found.group(7)))
    rows = []
    for mode in MODES:
        for clock in clocks:
            values = [skews.get((mode, clock, corner)) for corner in CORNERS]
            if None in values:
                fail(f"report.json has no port_skew item for {mode} {clock} at every corner")
            limits = {value[1] for value in values}
            over = sum(value[2] for value in values)
            rows.append([mode, clock, "/".join(ps(limit) for limit in sorted(limits))]
                        + [ps(value[0]) for value in values] + [f"{over} of {values[0][3]}"])
    lines += ["Port register skew:", ""]
    lines += table(["Mode", "Clock", "Limit"] + list(CORNERS) + ["Over"], rows) + [""]
    ports = {}
    for name, item in slack_items.items():
        found_name = PORT_ITEM.match(name)
        if not found_name:
            continue
        found = PORT_SLACK.match(item["text"])
        if not found:
            fail(f"cannot read slack item {name}: {item['text']}")
        direction, check, mode, corner = found_name.groups()
        port = found.group(4) if direction == "output" else found.group(3)
        ports[(direction, check, mode, corner)] = (float(found.group(1)) * 1000, float(found.group(2)) * 1000, port)
    rows = []
    for direction, check in sorted({(key[0], key[1]) for key in ports}, key=lambda key: (key[0], key[1] != "setup")):
        for mode in MODES:
            values = [ports.get((direction, check, mode, corner)) for corner in CORNERS]
            if None in values:
                fail(f"report.json has no {direction}_{check} item for mode {mode} at every corner")
            names = []
            for value in values:
                if value[2] not in names:
                    names.append(value[2])
            rows.append([f"{direction} {check}", mode, ps(min(value[1] for value in values))]
                        + [ps(value[0]) for value in values] + [", ".join(literal(name) for name in names)])
    if not rows:
        fail("report.json has no output_setup or output_hold items")
    lines += ["Port slack:", ""]
    lines += table(["Check", "Mode", "Limit"] + list(CORNERS) + ["Worst port"], rows) + [""]

    # Insertion and skew
    lines += ["Clock insertion and skew", "------------------------", ""]
    reports = {}
    if args.clocks is not None:
        for corner in CORNERS:
            path = args.clocks / f"clocks_{corner}.txt"
            if path.exists():
                reports[corner] = read_clock_report(path, corner, args.signoff / "parasitics" / f"{corner}.spef")
    absent = [corner for corner in CORNERS if corner not in reports]
    text = ("Sign-off gives the mean clock arrival at the registers of each clock. The project's clock report "
            "(scripts/report_clocks.py, functional SDC, this run's parasitics) gives the latest arrival "
            "(insertion), the earliest and their difference (skew), over flop and macro clock pins together.")
    if absent:
        text += f" There is no clock report for {join(absent)}, so those rows have sign-off's figure only."
    lines += [text, ""]
    rows = []
    for corner in CORNERS:
        for clock in clocks:
            arrivals = {mode: figure(report, f"clock_arrival_{clock}_{mode}_{corner}_ns") * 1000 for mode in MODES}
            mean = ps(arrivals["func"]) if len(set(arrivals.values())) == 1 else \
                " / ".join(f"{ps(value)} ({mode})" for mode, value in arrivals.items())
            tree = reports.get(corner, {}).get("tree", {}).get(clock)
            if corner in reports and tree is None:
                fail(f"the clock report for {corner} has no row for {clock}")
            misses = [re.match(rf"^{clock} (insertion|skew) ", miss)
                      for miss in reports.get(corner, {}).get("misses", [])]
            row = [clock, corner, mean]
            if tree is None:
                row += ["not run"] * 4 + [""]
            else:
                count, insertion, earliest, skew = tree
                own = [miss.group(1) for miss in misses if miss]
                row += [str(count), ps(insertion), ps(earliest), ps(skew), ", ".join(own) or "none"]
            rows.append(row)
    lines += table(["Clock", "Corner", "Mean", "Sinks", "Insertion", "Earliest", "Skew", "Misses"], rows) + [""]
    spans = []
    verdicts = []
    for corner, found in reports.items():
        regions = {name.split(" ", 1)[1]: values for name, values in found["tree"].items()
                   if name.startswith("clk_core ")}
        if regions:
            insertions = [values[1] for values in regions.values()]
            spans.append(f"{ps(min(insertions))} to {ps(max(insertions))} at {corner}")
        verdicts.append(f"\"{found['verdict']}\" at {corner}")
    if spans:
        lines += [f"The clk_core regions ({', '.join(regions)}) reach insertion delays of {join(spans)}. "
                  f"The clock report ends with {join(verdicts)}.", ""]
    slews = []
    for name, item in clock_items.items():
        if not name.startswith("slew/"):
            continue
        found = CLOCK_SLEW.match(item["text"])
        parts = name.split("/")
        if not found or len(parts) != 3:
            fail(f"cannot read clocks item {name}: {item['text']}")
        slews.append([parts[1], parts[2], found.group(1), found.group(2), literal(found.group(3)),
                      f"{found.group(4)} of {found.group(5)}"])
    if not slews:
        fail("report.json has no slew item in the clocks check")
    slew_corners = [corner for corner in CORNERS if any(row[1] == corner for row in slews)]
    lines += [f"Sign-off holds the slew at flop clock pins at {join(slew_corners)}:", ""]
    lines += table(["Mode", "Corner", "Worst", "Limit", "Pin", "Over"], slews) + [""]

    # Electrical
    lines += ["Slew and capacitance", "--------------------", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for kind, unit in (("slew", "ps"), ("capacitance", "fF")):
                item = electrical_items.get(f"{kind}/{mode}/{corner}")
                if item is None:
                    fail(f"report.json has no electrical item {kind}/{mode}/{corner}")
                found = ELECTRICAL.match(item["text"])
                if not found:
                    fail(f"cannot read electrical item {kind}/{mode}/{corner}: {item['text']}")
                scale = {"ns": 1000, "pF": 1000}.get(found.group(4), 1)
                row += [found.group(1), literal(found.group(2)),
                        f"{float(found.group(3)) * scale:g} / {float(found.group(5)) * scale:g}"]
            rows.append(row)
    lines += ["Pins over the Liberty and SDC limits, and the worst pin of each kind (value / limit, slew in ps "
              "and capacitance in fF):", ""]
    lines += table(["Mode", "Corner", "Slew over", "Worst slew pin", "Slew", "Cap over", "Worst cap pin", "Cap"],
                   rows) + [""]
    notes = report["checks"]["electrical"].get("notes", [])
    if notes:
        lines += [f"Sign-off notes: {'; '.join(notes)}.", ""]

    # Exceptions
    exceptions = read_exceptions(args.constraints)
    rows, notes = exception_rows(exceptions, applied, periods)
    lines += ["Exceptions", "----------", "",
              f"The {len(rows)} lines of the SDC files that set a path exception, each with the comment on its "
              "line, the group heading above it and the modes whose timing applied it. A line in a loop sets "
              "one exception for each object it names.", ""]
    lines += table(["Line", "Group", "Exception", "From", "To", "Reason", "Modes"], rows) + [""]
    if notes:
        lines += ["The reasons written above the groups:", ""]
        for heading, body in notes:
            lines += [f"* {heading}: {body}"]
        lines.append("")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(f"timing_summary: wrote {args.out} from run {args.run}, verdict {verdict}")


if __name__ == "__main__":
    main()
