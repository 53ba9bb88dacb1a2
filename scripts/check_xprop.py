#!/usr/bin/env python3
"""Four-state reset check of fossano_onu in Icarus, with a time-out on the simulation."""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def fail(message):
    print(f"check_xprop: FAIL {message}")
    sys.exit(1)


def run(command, log, limit):
    try:
        with open(log, "w") as output:
            return subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=limit).returncode
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/checks/xprop", help="folder for the image and logs")
    parser.add_argument("--timeout", type=int, default=120, help="seconds allowed to the simulation")
    parser.add_argument("--skip-reset", action="store_true",
                        help="self-test: never assert the resets, which must fail")
    args = parser.parse_args()

    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Sources
    design = json.loads((ROOT / "design.json").read_text())
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/models").glob("*.sv"))
    cells = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tests/unit/ctl/cells").glob("*.sv"))
    bench = "tests/xprop/xprop_tb.sv"
    sources = design["files"] + models + cells + [bench]
    for source in sources:
        if not (ROOT / source).is_file():
            fail(f"missing source {source}")
    if not models or not cells:
        fail("no macro or cell models found")

    # Build
    image = build / "xprop.vvp"
    compile_log = build / "compile.log"
    status = run(["iverilog", "-g2012", "-s", "xprop_tb", "-o", str(image)] + sources, compile_log, 600)
    if status != 0:
        fail(f"iverilog stopped (status {status}), see {compile_log}")

    # Simulation
    # The bench prints a line at each step, so a time-out tells how far it got.
    simulate_log = build / "simulate.log"
    command = ["vvp", "-n", str(image)]
    if args.skip_reset:
        command.append("+skip_reset")
    start = time.monotonic()
    status = run(command, simulate_log, args.timeout)
    seconds = time.monotonic() - start
    lines = simulate_log.read_text(errors="replace").splitlines()
    progress = [line for line in lines if line.startswith("XPROP ")]

    if status is None:
        where = progress[-1] if progress else "nothing, so it hung before the reset release"
        fail(f"simulation hung: no finish within {args.timeout} s; last line: {where}")
    if status != 0:
        fail(f"vvp stopped with status {status} after {seconds:.1f} s, see {simulate_log}")

    # Verdict
    errors = [line for line in lines if re.match(r"^(ERROR|FATAL|VVP ERROR)", line)]
    verdicts = [line for line in progress if re.match(r"^XPROP (PASS|FAIL): ", line)]
    phases = [line for line in progress if re.match(r"^XPROP phase [12] (PASS|FAIL): ", line)]
    if len(verdicts) != 1 or len(phases) != 2:
        fail(f"bench verdict missing or repeated ({len(verdicts)} verdicts, {len(phases)} phases), see {simulate_log}")
    for line in progress:
        if "PASS" not in line and "reset released" not in line:
            print(line)
    for line in errors[:10]:
        print(line)
    verdict = verdicts[0]
    details = verdict.split(": ", 1)[1]
    if verdict.startswith("XPROP FAIL") or errors or any(" FAIL: " in line for line in phases):
        fail(f"{details}; {len(errors)} error lines from the run")
    print(f"check_xprop: PASS {details} ({seconds:.1f} s)")


if __name__ == "__main__":
    main()
