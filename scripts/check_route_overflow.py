#!/usr/bin/env python3
"""Check that global routing left no overflowed edge before detailed routing.

Reads the last global-route line of the flow's stage status file, written
by scripts/stage_status.py, and fails on any overflow, on a missing line
and on a line without an overflow figure.
"""
import re
import sys


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/sce/flow/STATUS"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL route_overflow: no stage status ({error})")
        return 1
    routes = [line for line in lines if re.search(r"\b5_1_grt\b", line)]
    if not routes:
        print(f"FAIL route_overflow: no global-route line in {path}")
        return 1
    match = re.search(r"\boverflow (\d+)\b", routes[-1])
    if not match:
        print(f"FAIL route_overflow: no overflow figure in '{routes[-1]}'")
        return 1
    overflow = int(match.group(1))
    print(f"FIGURE route_overflow_edges {overflow}")
    if overflow > 0:
        print(f"FAIL route_overflow: {overflow} overflowed edges after global routing (limit 0)")
        return 1
    print("PASS route_overflow: no overflowed edge after global routing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
