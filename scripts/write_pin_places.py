#!/usr/bin/env python3
"""Pin shapes from an abstract view."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the shape of every signal pin of a LEF abstract as a Tcl command.")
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
        "# Each signal pin gets the shape that the abstract gives it, fixed, so",
        "# that the pin placer leaves it there.",
        "set ::pin_block [ord::get_db_block]",
        "set ::pin_dbu [$::pin_block getDbUnitsPerMicron]",
        "proc sce_place_pin {name layer x1 y1 x2 y2} {",
        "  global pin_block pin_dbu",
        "  set bterm [$pin_block findBTerm $name]",
        "  if {$bterm eq \"NULL\"} {",
        "    error \"no port $name\"",
        "  }",
        "  foreach bpin [$bterm getBPins] {",
        "    odb::dbBPin_destroy $bpin",
        "  }",
        "  set bpin [odb::dbBPin_create $bterm]",
        "  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $pin_dbu)}}]",
        "  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] {*}$box",
        "  $bpin setPlacementStatus FIRM",
        "}",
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
        lines.append(f"sce_place_pin {{{name}}} {layer.group(1)} {rect.group(1)} {rect.group(2)} {rect.group(3)} {rect.group(4)}")
        count += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"write_pin_places: {count} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
