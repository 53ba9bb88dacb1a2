#!/usr/bin/env python3
"""Proves that the mutant check's survivors change no output of their units, in Yosys and ABC."""

import argparse
import json
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Unit of each proof, as tests/mutants/prove.tcl sets it up
MUTANTS = {6: "onu_us_report", 96: "onu_us_bqm", 107: "onu_us_bqm"}

# Frames of the bounded search. Every control differs within ten cycles of a start of zeros.
DEPTH = 16

# Register correspondence before the proof proper, by induction over the given frames. The
# REPORT unit needs six, from the pick of an event to its write. The queue manager's proof
# keeps the framer assumption in its induction (-c). make prove-take-guard states that
# assumption on the framer, the queue manager and the grant list together.
REDUCTION = {6: "scorr -F 6", 96: "scorr -c -F 2", 107: "scorr -c -F 2"}


def fail(message):
    print(f"prove_mutants: FAIL {message}")
    sys.exit(1)


def run(command, log, limit, env):
    try:
        with open(log, "w") as output:
            return subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=limit, env=env).returncode
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        return None


def verdict(log):
    lines = log.read_text(errors="replace").splitlines()
    if any(line.startswith(("Networks are equivalent", "UNSATISFIABLE")) for line in lines):
        return "equal"
    if any(line.startswith(("Networks are NOT EQUIVALENT", "Networks are not equivalent", "SATISFIABLE"))
           or " was asserted in frame " in line for line in lines):
        return "different"
    return "undecided"


def prove(number, control, build, limit):
    name = f"{number}_control" if control else str(number)
    aiger = build / f"mutant{name}.aig"
    env = dict(os.environ, MUTANT=str(number), CONTROL="1" if control else "0", AIGER=str(aiger),
               RTL_FILES=" ".join(json.loads((ROOT / "design.json").read_text())["files"]))

    log = build / f"mutant{name}.yosys.log"
    if run(["yosys", "-q", "-l", str(log), "-c", "tests/mutants/prove.tcl"], build / "yosys.out", 1200, env) != 0:
        fail(f"miter of mutant {name} not written, see {log}")

    # A control mutant is told apart by a bounded search. A survivor's assumptions fold into
    # the property only after the correspondence has used them.
    start = time.monotonic()
    if control:
        log = build / f"mutant{name}.bmc.log"
        script = f"read_aiger {aiger}; fold; bmc3 -F {DEPTH} -T {limit}"
    else:
        log = build / f"mutant{name}.abc.log"
        script = f"read_aiger {aiger}; {REDUCTION[number]}; fold; dprove -T {limit}"
    # dprove does not always keep to its own limit, so the run is stopped a minute after it.
    code = run(["yosys-abc", "-c", script], log, limit + 60, env)
    if code is None:
        return "undecided", time.monotonic() - start
    if code != 0:
        fail(f"ABC stopped on mutant {name}, see {log}")
    return verdict(log), time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/checks/mutants", help="folder for the miters and logs")
    parser.add_argument("--only", type=int, nargs="+", choices=sorted(MUTANTS), help="mutants to prove")
    parser.add_argument("--limit", type=int, default=1800, help="seconds allowed to each proof")
    args = parser.parse_args()

    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # A control mutant of the same unit must be told apart, or the setup proves nothing.
    wrong = []
    print(f"{'mutant':<10} {'unit':<40} {'result':<10} {'expected':<10} {'seconds':>8}")
    for number in args.only or sorted(MUTANTS):
        for control in (False, True):
            result, seconds = prove(number, control, build, args.limit)
            expected = "different" if control else "equal"
            name = f"{number}c" if control else str(number)
            print(f"{name:<10} {MUTANTS[number]:<40} {result:<10} {expected:<10} {seconds:>8.0f}", flush=True)
            if result != expected:
                wrong.append(name)

    if wrong:
        fail(f"mutants {', '.join(wrong)} did not give the expected result, see {build}")
    print("prove_mutants: PASS every survivor is proved equal and every control is told apart")


if __name__ == "__main__":
    main()
