#!/usr/bin/env python3
"""Wall time and peak memory of each flow stage, from the build's logs/*.time files.

GNU time reports the peak resident set in KiB; the table gives it in GB of
10^9 bytes, the unit of the limit."""

import argparse
import pathlib
import re
import sys

GB = 1e9 / 1024  # KiB in a GB of 10^9 bytes
LINE = re.compile(r"^([0-9.]+) s, ([0-9]+) kB peak$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", help="the build's logs folder")
    parser.add_argument("--limit-hours", type=float, default=5.0)
    parser.add_argument("--limit-gb", type=float, default=40.0)
    args = parser.parse_args()

    files = sorted(pathlib.Path(args.logs).glob("*.time"), key=lambda p: (int(re.match(r"\d+", p.name).group()) if re.match(r"\d+", p.name) else 99, p.name))
    if not files:
        print(f"stage_times: FAIL no *.time files in {args.logs}")
        return 1

    total = 0.0
    peak = 0
    failed = False
    print(f"{'stage':<24} {'wall (min)':>10} {'peak (GB)':>10}")
    for path in files:
        lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
        match = LINE.match(lines[-1]) if lines else None
        if match is None or any(line.startswith("Command") for line in lines):
            print(f"{path.stem:<24} {'unread or failed':>21}")
            failed = True
            continue
        seconds, kilobytes = float(match.group(1)), int(match.group(2))
        total += seconds
        peak = max(peak, kilobytes)
        print(f"{path.stem:<24} {seconds / 60:10.1f} {kilobytes / GB:10.1f}")
    print(f"{'total':<24} {total / 60:10.1f} {peak / GB:10.1f}")

    if failed:
        print("stage_times: FAIL a stage failed or its time file is unreadable")
        return 1
    if total > args.limit_hours * 3600 or peak > args.limit_gb * GB:
        print(f"stage_times: FAIL over {args.limit_hours} h or {args.limit_gb} GB")
        return 1
    print("stage_times: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
