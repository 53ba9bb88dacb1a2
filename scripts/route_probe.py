#!/usr/bin/env python3
"""Runs the flow's detailed route on a copy of a global-routed database until
a given share of the router's first iteration is done, samples the router's
resident memory on the way, and stops it there.

It measures how the router's memory grows, so that allocator settings can be
compared on the same database in minutes instead of a whole route. With
--trim, the router is asked to hand its free heap pages back to the system
(glibc malloc_trim through gdb) at the stopping point, and the resident size
after that is the memory that the router still holds in live objects.

The script fails if the router ends, crashes or runs out of time before the
stopping point, or if no memory sample could be read.
"""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

PROGRESS = re.compile(r"Completing (\d+)% with (\d+) violations")
MEMORY = re.compile(r"memory = ([\d.]+) \(MB\)")
START = "Start 0th optimization iteration"


def children(pid):
    """Every descendant of pid, from /proc."""
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents.setdefault(int(fields[1]), []).append(int(entry))
    found, todo = [], [pid]
    while todo:
        for child in parents.get(todo.pop(), []):
            found.append(child)
            todo.append(child)
    return found


def router_pid(root):
    for pid in children(root):
        try:
            with open(f"/proc/{pid}/comm") as comm:
                if comm.read().strip().startswith("openroad"):
                    with open(f"/proc/{pid}/cmdline") as cmdline:
                        if "route.tcl" in cmdline.read():
                            return pid
        except OSError:
            continue
    return None


def resident_kb(pid):
    try:
        with open(f"/proc/{pid}/status") as status:
            for line in status:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        return None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("database", help="global-routed database (5_1_grt.odb)")
    parser.add_argument("--out", required=True, help="folder for the probe's build and results")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stop", type=int, default=10, help="share of the first iteration, in percent")
    parser.add_argument("--env", action="append", default=[], help="NAME=VALUE for the router")
    parser.add_argument("--trim", action="store_true", help="trim the heap at the stopping point")
    parser.add_argument("--trim-every", type=int, default=0,
                        help="seconds between heap trims in the router (scripts/heap_trim.c, built here)")
    parser.add_argument("--minutes", type=float, default=40.0, help="time-out")
    parser.add_argument("--max-gb", type=float, default=0.0,
                        help="stop early once the router holds more than this (0: no bound)")
    args = parser.parse_args()

    database = os.path.abspath(args.database)
    if not os.path.isfile(database):
        print(f"route_probe: FAIL no database {database}")
        return 1
    out = os.path.abspath(args.out)
    os.makedirs(os.path.join(out, "reports"), exist_ok=True)
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    link = os.path.join(out, "5_1_grt.odb")
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(database, link)

    environment = dict(os.environ, BUILD=out, NUM_CORES=str(args.threads))
    for item in args.env:
        name, _, value = item.partition("=")
        environment[name] = value
    if args.trim_every:
        library = os.path.join(out, "heap_trim.so")
        source = os.path.join(os.path.dirname(os.path.abspath(__file__)), "heap_trim.c")
        built = subprocess.run(["gcc", "-O2", "-shared", "-fPIC", "-o", library, source, "-lpthread"])
        if built.returncode != 0:
            print("route_probe: FAIL could not build the heap trim library")
            return 1
        environment["LD_PRELOAD"] = library
        environment["HEAP_TRIM_SECONDS"] = str(args.trim_every)
        args.env += [f"LD_PRELOAD={library}", f"HEAP_TRIM_SECONDS={args.trim_every}"]
    command = (f"openroad -no_init -no_splash -exit -threads {args.threads} "
               f"-log {shlex.quote(os.path.join(out, 'logs', 'route.log'))} flow/route.tcl")
    transcript = os.path.join(out, "transcript.txt")
    # script gives the router a terminal, so that its progress lines come at once
    process = subprocess.Popen(["script", "-q", "-f", "-e", "-c", command, transcript],
                               env=environment, stdin=subprocess.DEVNULL,
                               stdout=subprocess.DEVNULL, start_new_session=True)
    start = time.monotonic()
    iteration_start = None
    samples, marks = [], []
    position = 0
    stopped_at = None
    verdict = None
    pid = None
    while verdict is None:
        time.sleep(2)
        now = time.monotonic() - start
        if pid is None:
            pid = router_pid(process.pid)
        if pid is not None:
            kb = resident_kb(pid)
            if kb is not None:
                samples.append((now, kb))
        if os.path.exists(transcript):
            with open(transcript, errors="replace") as text:
                text.seek(position)
                chunk = text.read()
                position = text.tell()
            for line in chunk.splitlines():
                if START in line and iteration_start is None:
                    iteration_start = now
                progress = PROGRESS.search(line)
                if progress and iteration_start is not None:
                    marks.append([int(progress.group(1)), now, None, samples[-1][1] if samples else None])
                memory = MEMORY.search(line)
                if memory and marks and marks[-1][2] is None:
                    marks[-1][2] = float(memory.group(1))
                if progress and int(progress.group(1)) >= args.stop and iteration_start is not None:
                    stopped_at = now
        if stopped_at is not None and (not marks or marks[-1][2] is not None or now - stopped_at > 20):
            verdict = "stopped"
        elif args.max_gb and samples and samples[-1][1] > args.max_gb * 1e6:
            verdict = f"over {args.max_gb:g} GB before the stopping point"
        elif process.poll() is not None:
            verdict = "router ended before the stopping point"
        elif now > args.minutes * 60:
            verdict = "time-out"

    trimmed = None
    if verdict == "stopped" and args.trim and pid is not None:
        before = resident_kb(pid)
        subprocess.run(["gdb", "-p", str(pid), "-batch", "-ex", "call (int)malloc_trim(0)"],
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=600)
        trimmed = (before, resident_kb(pid))
    # script runs the router in a session of its own, so each is stopped by name
    for leftover in [pid] + children(process.pid) if pid is not None else children(process.pid):
        try:
            os.kill(leftover, signal.SIGKILL)
        except OSError:
            pass
    if process.poll() is None:
        os.killpg(process.pid, signal.SIGKILL)
    process.wait()

    lines = [f"route probe of {database}",
             f"threads {args.threads}, stop at {args.stop}% of the first iteration, "
             f"environment: {' '.join(args.env) or '(none)'}"]
    if iteration_start is not None:
        lines.append(f"first iteration started at {iteration_start / 60:.1f} min")
    lines.append("progress  minutes  router's figure (GB)  resident (GB)")
    for percent, when, figure, kb in marks:
        figure_text = f"{figure / 1000:.1f}" if figure is not None else "-"
        kb_text = f"{kb / 1e6:.1f}" if kb is not None else "-"
        lines.append(f"{percent:7d}%  {(when - (iteration_start or 0)) / 60:7.1f}  {figure_text:>20}  {kb_text:>13}")
    if samples:
        peak = max(kb for _, kb in samples)
        lines.append(f"peak resident size sampled: {peak / 1e6:.1f} GB")
    if trimmed is not None:
        lines.append(f"malloc_trim at the stopping point: {trimmed[0] / 1e6:.1f} GB before, "
                     f"{trimmed[1] / 1e6:.1f} GB after")
    ok = verdict == "stopped" and samples and marks
    lines.append(f"route_probe: {'PASS' if ok else 'FAIL'} {verdict}"
                 + ("" if samples else ", no memory sample"))
    report = "\n".join(lines) + "\n"
    with open(os.path.join(out, "probe.txt"), "w") as result:
        result.write(report)
    print(report, end="")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
