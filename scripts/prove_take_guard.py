#!/usr/bin/env python3
"""Proves that the framer never starts a read on an empty queue, and checks that the proof fails on its controls."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import resource
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Memory of each tool process
MEMORY = 4 * 1024 ** 3

# Depth of the induction over the invariants, and of the searches for a failure
INDUCTION = 3
DEPTH = 20

# Design changes of the controls, as edits of a copy of the source: settle takes the
# framer from SEL_TAKEN straight to SEL_DATA, so its wait after a take is a cycle short,
# and kept drops the last fresh answer from grant_soon while the difference is not fresh.
EDITS = {
    "settle": ("rtl/onu_us_framer.sv",
               "        SEL_TAKEN: begin\n          select_q <= SEL_SETTLE;\n",
               "        SEL_TAKEN: begin\n          select_q <= SEL_DATA;\n"),
    "kept": ("rtl/onu_mpcp_grants.sv",
             "grant_soon <= (fresh ? head_near : head_near_kept)",
             "grant_soon <= (fresh ? head_near : 1'b0)"),
}

# Models: assertion, design change, invariants
MODELS = {
    "guard": ("guard", "none", False),
    "invariants": ("guard", "none", True),
    "late": ("guard", "late", False),
    "settle": ("guard", "settle", False),
    "kept": ("guard", "kept", False),
    "last": ("last", "none", False),
    "later": ("later", "none", False),
    "zero": ("zero", "none", False),
}

# Runs: model, engine, expected result, what it shows
RUNS = [
    ("guard", "pdr", "proved", "guard alone"),
    ("invariants", "pdr", "proved", "guard and invariants"),
    ("invariants", "induction", "proved", "guard and invariants"),
    ("late", "pdr", "failed", "control: head_valid seen a cycle late"),
    ("late", "bmc", "failed", "control: head_valid seen a cycle late"),
    ("settle", "pdr", "failed", "control: SEL_SETTLE skipped"),
    ("settle", "bmc", "failed", "control: SEL_SETTLE skipped"),
    ("kept", "pdr", "failed", "control: head_near_kept left out of grant_soon"),
    ("kept", "bmc", "failed", "control: head_near_kept left out of grant_soon"),
    ("last", "bmc", "failed", "reach: take of a last frame"),
    ("later", "bmc", "failed", "reach: later take of a last frame"),
    ("zero", "bmc", "failed", "reach: grant start of length zero"),
]


def fail(message):
    print(f"prove_take_guard: FAIL {message}")
    sys.exit(1)


def limit_memory():
    resource.setrlimit(resource.RLIMIT_AS, (MEMORY, MEMORY))


def run(command, log, limit, env=None):
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=limit,
                           env=env, preexec_fn=limit_memory)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        pass
    return log.read_text(errors="replace"), time.monotonic() - start


def build(name, build_folder):
    check, change, invariants = MODELS[name]
    files = json.loads((ROOT / "design.json").read_text())["files"]

    if change in EDITS:
        path, old, new = EDITS[change]
        text = (ROOT / path).read_text()
        if text.count(old) != 1:
            fail(f"the change {change} does not match {path} once")
        edited = build_folder / f"{name}_{pathlib.Path(path).name}"
        edited.write_text(text.replace(old, new))
        files = [str(edited) if file == path else file for file in files]
        change = "none"

    env = dict(os.environ, BUILD=str(build_folder), NAME=name, CHECK=check, CHANGE=change,
               INVARIANTS="1" if invariants else "0", RTL_FILES=" ".join(files))
    log = build_folder / f"{name}.yosys.log"
    run(["yosys", "-q", "-l", str(log), "-c", "tests/mutants/take_guard.tcl"], build_folder / f"{name}.yosys.out",
        1200, env)
    if not (build_folder / f"{name}.aig").exists() or not (build_folder / f"{name}.smt2").exists():
        fail(f"model {name} not written, see {log}")


def abc_verdict(text):
    if "Property proved" in text:
        return "proved", ""
    found = re.search(r"was asserted in frame (\d+)", text)
    if found:
        return "failed", f"frame {found.group(1)}"
    return "undecided", ""


def smtbmc_verdict(text):
    if "Status: PASSED" in text:
        return "passed"
    if "Status: FAILED" in text:
        return "failed"
    return "undecided"


def prove(name, engine, build_folder, limit):
    model = build_folder / name
    log = build_folder / f"{name}.{engine}.log"

    if engine == "pdr":
        text, seconds = run(["yosys-abc", "-c", f"read_aiger {model}.aig; fold; pdr -T {limit}"], log, limit + 60)
        return (*abc_verdict(text), seconds)

    if engine == "bmc":
        text, seconds = run(["yosys-smtbmc", "-s", "yices", "-t", str(DEPTH), "--dump-vcd", f"{model}.vcd",
                             f"{model}.smt2"], log, limit)
        result = smtbmc_verdict(text)
        steps = re.findall(r"Checking assertions in step (\d+)", text)
        detail = f"step {steps[-1]}" if steps else ""
        return ("failed" if result == "failed" else "undecided"), detail, seconds

    # Base case over the first steps, then the induction step
    depth = INDUCTION
    text, base_seconds = run(["yosys-smtbmc", "-s", "yices", "-t", str(depth + 1), f"{model}.smt2"],
                             build_folder / f"{name}.base.log", limit)
    base = smtbmc_verdict(text)
    text, step_seconds = run(["yosys-smtbmc", "-s", "yices", "-i", "-t", str(depth), f"{model}.smt2"],
                             log, limit)
    step = smtbmc_verdict(text)
    if base == "failed":
        result = "failed"
    elif base == "passed" and step == "passed":
        result = "proved"
    else:
        result = "undecided"
    return result, f"k = {depth}", base_seconds + step_seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/checks/take_guard", help="folder for the models and logs")
    parser.add_argument("--limit", type=int, default=900, help="seconds allowed to each run")
    parser.add_argument("--jobs", type=int, default=2, help="runs at once")
    args = parser.parse_args()

    build_folder = (ROOT / args.build).resolve()
    build_folder.mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda name: build(name, build_folder), MODELS))

        # A control that is not told apart would leave the proof unchecked.
        wrong = []
        print(f"{'model':<12} {'engine':<10} {'result':<10} {'expected':<10} {'detail':<10} {'seconds':>8}  shows")
        futures = [pool.submit(prove, name, engine, build_folder, args.limit) for name, engine, _, _ in RUNS]
        for (name, engine, expected, shows), future in zip(RUNS, futures):
            result, detail, seconds = future.result()
            print(f"{name:<12} {engine:<10} {result:<10} {expected:<10} {detail:<10} {seconds:>8.1f}  {shows}",
                  flush=True)
            if result != expected:
                wrong.append(f"{name} ({engine})")

    if wrong:
        fail(f"{', '.join(wrong)} did not give the expected result, see {build_folder}")
    print("prove_take_guard: PASS the guard and its invariants are proved, and every control fails")


if __name__ == "__main__":
    main()
