#!/usr/bin/env python3
"""Add the L outline of the block to its LEF abstract as an OVERLAP shape."""

import re
import sys


def read_die(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+(.*?);", text, re.S)
    if not units or not die:
        sys.exit(f"lef_outline: no UNITS or DIEAREA in {def_path}")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(points) < 4:
        sys.exit(f"lef_outline: DIEAREA of {def_path} has {len(points)} points")
    return points


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_outline.py ABSTRACT.lef FINAL.def")
    lef_path, def_path = sys.argv[1:]
    points = read_die(def_path)
    print(f"lef_outline: outline of {len(points)} corners from {def_path}")

    with open(lef_path) as handle:
        lines = handle.read().splitlines()
    macro = next((i for i, line in enumerate(lines) if re.match(r"\s*MACRO\s+\S+", line)), None)
    if macro is None:
        sys.exit(f"lef_outline: no MACRO in {lef_path}")
    name = lines[macro].split()[1]
    end = next((i for i in range(macro, len(lines)) if re.match(rf"\s*END\s+{re.escape(name)}\s*$", lines[i])), None)
    if end is None:
        sys.exit(f"lef_outline: no END {name} in {lef_path}")

    # Drop an outline written by an earlier run
    body = lines[macro:end]
    kept = []
    skipping = False
    for line in body:
        if re.match(r"\s*LAYER\s+OVERLAP\s*;", line):
            skipping = True
            continue
        if skipping and re.match(r"\s*(LAYER|END)\b", line):
            skipping = False
        if not skipping:
            kept.append(line)

    polygon = " ".join(f"{x:.3f} {y:.3f}" for x, y in points)
    overlap = ["    LAYER OVERLAP ;", f"      POLYGON {polygon} ;"]
    obs = next((i for i, line in enumerate(kept) if re.match(r"\s*OBS\s*$", line)), None)
    if obs is None:
        kept += ["  OBS"] + overlap + ["  END"]
    else:
        kept[obs + 1:obs + 1] = overlap

    with open(lef_path, "w") as handle:
        handle.write("\n".join(lines[:macro] + kept + lines[end:]) + "\n")
    print(f"lef_outline: OVERLAP polygon written into {lef_path}")


if __name__ == "__main__":
    main()
