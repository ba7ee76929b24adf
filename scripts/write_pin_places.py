#!/usr/bin/env python3
"""Pin places from an abstract view."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a place_pin command for every signal pin of a LEF abstract.")
    parser.add_argument("lef", help="the block's abstract view")
    parser.add_argument("out", help="Tcl file to write")
    parser.add_argument("--source", required=True, help="where the abstract came from, for the file's header")
    args = parser.parse_args()

    text = open(args.lef).read()
    pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M)
    if not pins:
        sys.exit(f"write_pin_places: no pins in {args.lef}")
    lines = [
        f"# Written by scripts/write_pin_places.py from {args.source}; do not edit.",
        "# Each signal pin keeps the place and shape that the abstract gives it.",
    ]
    count = 0
    for name, body in pins:
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER (\S+) ;", body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
        if not layer or not rect:
            sys.exit(f"write_pin_places: pin {name} has no layer or shape")
        if len(re.findall(r"\bRECT\b", body)) != 1:
            sys.exit(f"write_pin_places: pin {name} has more than one shape")
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer.group(1)} "
                     f"-location {{{(x1 + x2) / 2:.4f} {(y1 + y2) / 2:.4f}}} -pin_size {{{x2 - x1:.4f} {y2 - y1:.4f}}}")
        count += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"write_pin_places: {count} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
