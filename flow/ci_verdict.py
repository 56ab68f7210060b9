#!/usr/bin/env python3
"""Verdict of the checks on the globally placed design."""

import re
import sys

# Messages of a constraint that names nothing or does nothing
UNMATCHED = re.compile(r"STA-0(349|363|366|367|368|471)|not found|matches nothing|does nothing")


def main():
    log = open(sys.argv[1]).read().splitlines()
    failures = []
    reading = False
    finished = False
    for line in log:
        if "ci check: reading constraints" in line:
            reading = True
        elif "ci check: constraints read" in line:
            reading = False
        elif reading and UNMATCHED.search(line):
            failures.append(f"constraint: {line.strip()}")
        if "ci check: FAIL" in line:
            failures.append(line.split("ci check: FAIL", 1)[1].strip())
        if re.search(r"ci check: \d+ failures", line):
            finished = True
    if not finished:
        failures.append("the checks did not run to their end")
    for failure in failures:
        print(f"ci flow: FAIL {failure}")
    print(f"ci flow: {'PASS' if not failures else 'FAIL'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
