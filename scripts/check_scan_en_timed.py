#!/usr/bin/env python3
"""Check that the shift-mode constraints time scan_en.

The specification asks for the path from the scan_en port to the SE pins
to be timed in shift mode against its input budget. A constant set on the
port (set_case_analysis, set_logic_zero or set_logic_one) or a false path
from it leaves that path untimed, and the check fails; so does a file
that can't be read or that never names scan_en.
"""
import re
import sys


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "constraints/sce_shift.sdc"
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL scan_en_timed: no constraints ({error})")
        return 1
    commands = [line.strip() for line in text.splitlines() if not line.strip().startswith("#")]
    named = [line for line in commands if re.search(r"\bscan_en\b", line)]
    if not named:
        print(f"FAIL scan_en_timed: {path} never names scan_en")
        return 1
    held = [line for line in named
            if re.match(r"(set_case_analysis|set_logic_zero|set_logic_one|set_false_path)\b", line)]
    if held:
        print(f"FAIL scan_en_timed: {path} leaves scan_en untimed: {held[0]}")
        return 1
    print(f"PASS scan_en_timed: {path} times scan_en")
    return 0


if __name__ == "__main__":
    sys.exit(main())
