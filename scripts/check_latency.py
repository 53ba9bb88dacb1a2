#!/usr/bin/env python3
"""Fixed-latency check: builds tests/whitebox/whitebox_tb.sv, runs it on bench cases and
holds the strobes read inside the design against the bench's port-level figures."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = ["bypass", "grants", "fec", "us1g"]
PERIOD_NS = "0.9412"
RUN_SECONDS = 60

# Requirement limits, in clk_core cycles
GRANT_K_LIMIT = 6
DS_LIMIT = {0: 12, 1: 300}

# Transmit crossing depths of the specification, in clk_tx edges
TX_SYNC_EDGES = 2
TX_START_EDGES = 4

FRAME = re.compile(r"WHITEBOX frame (\d+) fec (\d) read (-?\d+) crossing (-?\d+) uni (-?\d+) "
                   r"latency (-?\d+) bench (-?\d+)$")
FRAME_AFTER_FLUSH = re.compile(r"WHITEBOX frame (\d+) fec (\d) after_flush$")
FRAME_LOST = re.compile(r"WHITEBOX frame (\d+) fec (\d) (no_write|no_read) rx_edge (-?\d+)$")
BURST = re.compile(r"WHITEBOX burst (\d+) grant_start (-?\d+) discovery (\d) first_write (-?\d+) "
                   r"da_write (-?\d+) k (-?\d+) write_fs (-?\d+) sync_fs (-?\d+) rise_fs (-?\d+) "
                   r"tx_period_fs (\d+)$")
BENCH_BURST = re.compile(r"WHITEBOX bench_burst grant (\d+) match (-?\d+)$")
END = re.compile(r"WHITEBOX END frames (\d+) bursts (\d+) flushed (\d) strobe_faults (\d+)$")
FIGURE = re.compile(r"FIGURE (\S+) (\S+)$")


def build(out):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = []
    for folder in ("tests/unit/ctl/cells", "tb/models"):
        path = os.path.join(ROOT, folder)
        sources += sorted(os.path.join(folder, name) for name in os.listdir(path)
                          if name.endswith(".sv"))
    sources += design["files"] + design["bench"]["files"] + ["tests/whitebox/whitebox_tb.sv"]
    binary = os.path.join(out, "obj", "whitebox")

    # A build newer than every source is kept, because compiling takes most of a minute
    newest = max(os.path.getmtime(os.path.join(ROOT, name)) for name in sources)
    if os.path.exists(binary) and os.path.getmtime(binary) > newest:
        return binary

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--top-module", "whitebox_tb", "-o", "whitebox", "--Mdir",
               os.path.join(out, "obj"), "-j", "4"] + sources
    with open(os.path.join(out, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        raise RuntimeError("whitebox build failed, see " + os.path.join(out, "build.log"))
    return binary


def run(binary, test, out):
    log_path = os.path.join(out, test + ".log")
    with open(log_path, "w") as log:
        subprocess.run([binary, "+test=" + test, "+period_ns=" + PERIOD_NS], cwd=ROOT,
                       stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
    with open(log_path) as log:
        return log.read()


def tx_edges_between(start_fs, end_fs, period_fs):
    """clk_tx edges after start_fs up to end_fs, both being edge times of their clocks."""
    return (end_fs - start_fs + period_fs - 1) // period_fs


def check(test, text):
    """Returns the problems found and a summary of the figures."""
    problems = []
    frames = []
    bursts = []
    bench_bursts = []
    figures = {}
    end = None
    verdict = None
    after_flush = []
    for line in text.splitlines():
        line = line.strip()
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line
            continue
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
            continue
        if not line.startswith("WHITEBOX"):
            continue
        for pattern, store in ((FRAME, frames), (BURST, bursts), (BENCH_BURST, bench_bursts)):
            match = pattern.match(line)
            if match:
                store.append([int(value) for value in match.groups()])
                break
        else:
            match = END.match(line)
            lost = FRAME_LOST.match(line)
            flushed = FRAME_AFTER_FLUSH.match(line)
            if match:
                end = [int(value) for value in match.groups()]
            elif flushed:
                after_flush.append(int(flushed.group(1)))
            elif lost:
                problems.append("frame %s: the bench's DA block has %s in the design (rx edge %s)"
                                % (lost.group(1), lost.group(3).replace("_", " "), lost.group(4)))
            else:
                problems.append("unparsed line: " + line)

    if verdict is None:
        problems.append("the bench printed no verdict")
    if end is None:
        problems.append("no WHITEBOX END line")
        return problems, ""
    if end[2] and not after_flush:
        problems.append("a crossing flushed during the run, but no frame after it was left out")
    if after_flush and not end[2]:
        problems.append("frames left out after a flush, but no flush was seen")
    if end[3]:
        problems.append("%d strobes moved no pointer" % end[3])

    # Downstream: every frame from the read strobe to the UNI transfer
    summary = []
    for fec in (0, 1):
        name = "ds_latency_%s_cycles" % ("fec" if fec else "bypass")
        mine = [frame for frame in frames if frame[1] == fec]
        if name in figures and not mine:
            problems.append("%s is printed but no frame was measured" % name)
        if not mine:
            continue
        values = set()
        for number, _, read, crossing, uni, latency, bench in mine:
            if uni < 0:
                problems.append("frame %d: no UNI first word at the bench's cycle" % number)
                continue
            if read != crossing:
                problems.append("frame %d: read strobe in cycle %d, bench crossing event %d"
                                % (number, read, crossing))
            if latency != bench:
                problems.append("frame %d: %d cycles from the read strobe, bench %d"
                                % (number, latency, bench))
            values.add(latency)
        if len(values) > 1:
            problems.append("%s latencies differ: %s" % (name, sorted(values)))
        if name not in figures:
            problems.append("the bench printed no %s" % name)
        elif values and {int(figures[name])} != values:
            problems.append("%s: bench %s, white-box %s" % (name, figures[name], sorted(values)))
        if values and max(values) > DS_LIMIT[fec]:
            problems.append("%s: %d cycles, limit %d" % (name, max(values), DS_LIMIT[fec]))
        summary.append("%s %s over %d frames" % (name, "/".join(str(v) for v in sorted(values)),
                                                 len(mine)))

    # Upstream: grant_start to the write of the DA entry, and the transmit depths
    k_values = set()
    starts = set()
    for (number, grant_start, discovery, first_write, da_write, k, write_fs, sync_fs, rise_fs,
         period_fs) in bursts:
        starts.add(grant_start)
        if grant_start < 0 or da_write < 0:
            problems.append("burst %d: no grant_start or no DA entry" % number)
            continue
        k_values.add(k)
        if sync_fs < 0 or rise_fs < 0:
            problems.append("burst %d: no synchronizer edge or no rise on the line" % number)
            continue
        if tx_edges_between(write_fs, sync_fs, period_fs) != TX_SYNC_EDGES:
            problems.append("burst %d: the synchronized pointer moves %d clk_tx edges after the write"
                            % (number, tx_edges_between(write_fs, sync_fs, period_fs)))
        if rise_fs - sync_fs != TX_START_EDGES * period_fs:
            problems.append("burst %d: sd_tx_burst_en rises %.2f clk_tx edges after the synchronizer"
                            % (number, (rise_fs - sync_fs) / period_fs))
    if len(k_values) > 1:
        problems.append("K differs between bursts: %s" % sorted(k_values))
    if k_values and max(k_values) > GRANT_K_LIMIT:
        problems.append("K is %d cycles from grant_start to the DA entry, limit %d"
                        % (max(k_values), GRANT_K_LIMIT))
    for grant, match in bench_bursts:
        if match not in starts:
            problems.append("grant %d: the bench places the match at cycle %d, where grant_start is not"
                            % (grant, match))
    if "grant_k_cycles" in figures and k_values and {int(figures["grant_k_cycles"])} != k_values:
        problems.append("bench grant_k_cycles %s, white-box %s" % (figures["grant_k_cycles"],
                                                                    sorted(k_values)))
    if bursts:
        summary.append("grant K %s over %d bursts" % ("/".join(str(k) for k in sorted(k_values)),
                                                      len(bursts)))
    if after_flush:
        summary.append("%d frames after a crossing flush left out" % len(after_flush))
    summary.append("bench %s" % ("pass" if verdict == "BENCH PASS" else "fail"))
    return problems, ", ".join(summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "whitebox"))
    parser.add_argument("--runs", nargs="+", default=RUNS)
    parser.add_argument("--log", nargs=2, metavar=("RUN", "FILE"),
                        help="check a saved output instead of building and running")
    arguments = parser.parse_args()

    failed = False
    if arguments.log:
        with open(arguments.log[1]) as handle:
            outputs = [(arguments.log[0], handle.read())]
    else:
        os.makedirs(arguments.out, exist_ok=True)
        started = time.time()
        try:
            binary = build(arguments.out)
        except RuntimeError as error:
            print("FAIL", error)
            return 1
        print("built in %.0f s" % (time.time() - started))
        outputs = []
        for test in arguments.runs:
            try:
                outputs.append((test, run(binary, test, arguments.out)))
            except subprocess.TimeoutExpired:
                print("FAIL %s: no end within %d s" % (test, RUN_SECONDS))
                failed = True

    for test, text in outputs:
        problems, summary = check(test, text)
        if problems:
            failed = True
            print("FAIL %s: %s" % (test, summary))
            for problem in problems[:20]:
                print("  " + problem)
            if len(problems) > 20:
                print("  and %d more" % (len(problems) - 20))
        else:
            print("PASS %s: %s" % (test, summary))
    print("LATENCY FAIL" if failed else "LATENCY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
