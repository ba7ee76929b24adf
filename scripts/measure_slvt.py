#!/usr/bin/env python3
"""SLVT share of standard cells"""

import argparse
import gzip
import re
import sys
from collections import Counter

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "macromodule", "primitive", "function", "task"}
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def def_masters(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        raise ValueError(f"COMPONENTS declares {match.group(1)} entries, {len(masters)} read")
    return masters


def verilog_masters(text):
    # Strip comments, then take every "MASTER name (" that follows a statement end
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    found = re.findall(r"(?:^|;)\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\(", text, re.M)
    return [master for master in found if master not in KEYWORDS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="gate netlist (.v) or DEF")
    parser.add_argument("--max-pct", type=float, default=28.0)
    arguments = parser.parse_args()

    print(f"measure_slvt: reading {arguments.design}")
    try:
        text = read_text(arguments.design)
        is_def = re.search(r"^DESIGN\s+\S+\s*;", text, re.M) is not None
        masters = def_masters(text) if is_def else verilog_masters(text)
    except (OSError, ValueError) as error:
        print(f"measure_slvt: cannot read the design: {error}")
        print("FAIL slvt_share_pct")
        return 1

    # Count logic cells only, because taps, fillers and decaps carry no Vt choice
    flavors = Counter()
    others = Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            flavors[FLAVORS[match.group(1)]] += 1
        elif not match:
            others[master] += 1
    cells = sum(flavors.values())
    if cells == 0:
        print("measure_slvt: no standard cell found")
        print("FAIL slvt_share_pct")
        return 1
    unknown = {name for name in others if not name.startswith("fakeram")}
    if unknown:
        print(f"measure_slvt: masters of no known flavor: {', '.join(sorted(unknown)[:5])}")
        print("FAIL slvt_share_pct")
        return 1

    print(f"measure_slvt: {cells} standard cells, {sum(others.values())} macros left out")
    for flavor in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"  {flavor:5s} {flavors[flavor]:7d}  {100.0 * flavors[flavor] / cells:5.1f}%")
    share = 100.0 * flavors["SLVT"] / cells
    print(f"FIGURE slvt_share_pct {share:.2f}")
    verdict = "PASS" if share <= arguments.max_pct else "FAIL"
    print(f"{verdict} slvt_share_pct {share:.2f} (limit {arguments.max_pct:g})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
