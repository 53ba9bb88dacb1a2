#!/usr/bin/env python3
"""Writes the test cases of Fossano-ONU, or checks written ones."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fossano import check, runs  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="folder of the case folders")
    parser.add_argument("--only", nargs="*", help="runs to write (all when left out)")
    parser.add_argument("--check", action="store_true", help="check the written cases instead of writing")
    arguments = parser.parse_args()

    names = arguments.only or list(runs.RUNS)
    unknown = [name for name in names if name not in runs.RUNS]
    if unknown:
        parser.error("unknown runs: " + ", ".join(unknown))

    failed = False
    for name in names:
        folder = os.path.join(arguments.out, name)
        if not arguments.check:
            runs.RUNS[name](folder)
        problems = check.check_case(folder)
        for problem in problems[:20]:
            print("%s: %s" % (name, problem))
        print("%s: %s" % (name, "FAIL (%d problems)" % len(problems) if problems else "ok"))
        failed = failed or bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
