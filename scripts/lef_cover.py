#!/usr/bin/env python3
"""Cover abstract of the block."""

import re
import sys

from lef_outline import read_die

CLOCK_PINS = ("clk_core", "clk_ring")
COVER_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
KEPT_LAYERS = ("M8", "M9")
SCALE = 1000  # LEF database units per micron

# ASAP7 rules of the routing layers, in nm, from the kit's technology LEF:
# minimum width and minimum spacing, and on M4 to M7 the spacing of the
# SPACINGTABLE to metal wider than the minimum width.
MIN_WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
MIN_SPACING = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
# The technology says USEMINSPACING OBS OFF, so a router spaces its wires
# from an obstruction by the obstruction's own width: from the wide cover by
# 72 nm, and a wire landing on a pin in a gap of the minimum spacing would
# break that rule. The cover within this distance of a pin is therefore
# written on a LAYER statement with DESIGNRULEWIDTH of the minimum width, so
# that only the minimum spacing applies next to the pins. A plain wider gap
# would not do: other nets' metal of the block (via landings between the pin
# tracks) lies within 72 nm of the pins and would be left open to the parent.
WIDE_SPACING = {"M4": 72, "M5": 72, "M6": 72, "M7": 72}


def dbu(text):
    return int(round(float(text) * SCALE))


def micron(value):
    text = f"{value / SCALE:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def slabs(points):
    """Split a rectilinear polygon into rectangles, one column per x interval."""
    edges = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[1] == b[1]]
    xs = sorted({x for x, _ in points})
    boxes = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        crossings = sorted(a[1] for a, b in edges if min(a[0], b[0]) < middle < max(a[0], b[0]))
        for bottom, top in zip(crossings[0::2], crossings[1::2]):
            boxes.append((left, bottom, right, top))
    return boxes


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def intersect(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def clip(rect, boxes):
    return [piece for piece in (intersect(rect, box) for box in boxes) if piece]


def subtract(rect, hole):
    """Pieces of rect outside hole, split so that the largest piece is as large as it can be."""
    cut = intersect(rect, hole)
    if cut is None:
        return [rect]
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = cut
    columns = [(x0, y0, cx0, y1), (cx1, y0, x1, y1), (cx0, y0, cx1, cy0), (cx0, cy1, cx1, y1)]
    rows = [(x0, y0, x1, cy0), (x0, cy1, x1, y1), (x0, cy0, cx0, cy1), (cx1, cy0, x1, cy1)]
    columns = [box for box in columns if box[0] < box[2] and box[1] < box[3]]
    rows = [box for box in rows if box[0] < box[2] and box[1] < box[3]]
    largest = lambda pieces: max((area(box) for box in pieces), default=0)
    return columns if largest(columns) >= largest(rows) else rows


def merge(boxes):
    """Join rectangles that share a whole edge."""
    boxes = list(boxes)
    joined = True
    while joined:
        joined = False
        for i in range(len(boxes)):
            for j in range(i + 1, len(boxes)):
                a, b = boxes[i], boxes[j]
                if a[0] == b[0] and a[2] == b[2] and (a[3] == b[1] or b[3] == a[1]):
                    boxes[i] = (a[0], min(a[1], b[1]), a[2], max(a[3], b[3]))
                elif a[1] == b[1] and a[3] == b[3] and (a[2] == b[0] or b[2] == a[0]):
                    boxes[i] = (min(a[0], b[0]), a[1], max(a[2], b[2]), a[3])
                else:
                    continue
                del boxes[j]
                joined = True
                break
            if joined:
                break
    return boxes


def difference(boxes, holes):
    """Rectangles covering the boxes (which do not overlap) outside the holes."""
    for hole in holes:
        boxes = [piece for box in boxes for piece in subtract(box, hole)]
    return sorted(merge(boxes), key=lambda box: (box[1], box[0], box[3], box[2]))


def strips(boxes, flip):
    """The region of disjoint boxes cut into columns (rows when flip), each
    column's runs as rectangles, with equal neighbouring runs joined."""
    if flip:
        boxes = [(y0, x0, y1, x1) for x0, y0, x1, y1 in boxes]
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    runs = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and right <= box[2])
        joined = []
        for low, high in spans:
            if joined and low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        runs += [(left, low, right, high) for low, high in joined]
    result = merge(runs)
    if flip:
        result = [(y0, x0, y1, x1) for x0, y0, x1, y1 in result]
    return result


def tidy(boxes):
    """The fewer rectangles of the column and the row cuts."""
    return sorted(min(strips(boxes, False), strips(boxes, True), key=len),
                  key=lambda box: (box[1], box[0], box[3], box[2]))


def grow(box, by):
    return (box[0] - by, box[1] - by, box[2] + by, box[3] + by)


def touches(box, outline_boxes):
    """Whether the box reaches the outline's boundary from inside."""
    inside = sum(area(piece) for piece in clip(grow(box, 1), outline_boxes))
    return inside < area(grow(box, 1))


def check_cover(layer, boxes, outline_boxes, holes):
    """The cover lies in the L, misses every hole, and its pieces do not overlap."""
    for number, box in enumerate(boxes):
        if sum(area(piece) for piece in clip(box, outline_boxes)) != area(box):
            sys.exit(f"lef_cover: {layer} cover {box} leaves the outline")
        if any(intersect(box, hole) for hole in holes):
            sys.exit(f"lef_cover: {layer} cover {box} runs into a pin gap")
        if any(intersect(box, other) for other in boxes[number + 1:]):
            sys.exit(f"lef_cover: {layer} cover {box} overlaps another piece")


def rect_line(indent, box, gap=" "):
    return f"{indent}RECT{gap}{' '.join(micron(value) for value in box)} ;"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_cover.py ABSTRACT.lef FINAL.def")
    lef_path, def_path = sys.argv[1:]
    outline = [(dbu(str(x)), dbu(str(y))) for x, y in read_die(def_path)]
    outline_boxes = slabs(outline)
    outline_area = sum(area(box) for box in outline_boxes)

    with open(lef_path) as handle:
        lines = handle.read().splitlines()
    macro = next((i for i, line in enumerate(lines) if re.match(r"\s*MACRO\s+\S+", line)), None)
    if macro is None:
        sys.exit(f"lef_cover: no MACRO in {lef_path}")
    name = lines[macro].split()[1]
    end = next((i for i in range(macro, len(lines)) if re.match(rf"\s*END\s+{re.escape(name)}\s*$", lines[i])), None)
    if end is None:
        sys.exit(f"lef_cover: no END {name} in {lef_path}")
    obs = next((i for i in range(macro, end) if re.match(r"\s*OBS\s*$", lines[i])), None)
    if obs is None:
        sys.exit(f"lef_cover: no OBS in {name} of {lef_path}")
    obs_end = next((i for i in range(obs + 1, end) if lines[i].split() == ["END"]), None)
    if obs_end is None:
        sys.exit(f"lef_cover: OBS of {name} has no END")

    # Pins: clip to the L, the clock pins USE CLOCK, gather the signal shapes
    output = lines[:macro]
    pin = use = None
    layer = None
    signal_shapes = []
    clocks = set()
    clipped = dropped = 0
    for line in lines[macro:obs]:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use, layer = words[1], None, None
        elif pin and words[:1] == ["USE"]:
            use = words[1]
            if pin in CLOCK_PINS:
                line = line.replace(f"USE {use}", "USE CLOCK")
                use = "CLOCK"
                clocks.add(pin)
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["POLYGON"]:
            sys.exit(f"lef_cover: pin {pin} has a polygon, which this script does not clip")
        elif pin and words[:1] == ["RECT"]:
            rect = tuple(dbu(value) for value in words[1:5])
            pieces = clip(rect, outline_boxes)
            if use not in ("POWER", "GROUND"):
                signal_shapes += [(layer, piece) for piece in pieces]
            if pieces != [rect]:
                clipped += 1 if pieces else 0
                dropped += 0 if pieces else 1
                indent = line[:len(line) - len(line.lstrip())]
                output += [rect_line(indent, piece, "  ") for piece in pieces]
                continue
        elif pin and words == ["END", pin]:
            pin = None
        output.append(line)
    missing = set(CLOCK_PINS) - clocks
    if missing:
        sys.exit(f"lef_cover: clock pins {sorted(missing)} not in {lef_path}")
    print(f"lef_cover: pins clipped to the L: {clipped} shapes clipped, {dropped} dropped; "
          f"{', '.join(CLOCK_PINS)} USE CLOCK")

    # Obstructions of the tool: the outline, and M8 and M9 clipped to the L
    polygon = None
    kept = {layer: [] for layer in KEPT_LAYERS}
    read = {layer: 0 for layer in KEPT_LAYERS}
    layer = None
    for line in lines[obs + 1:obs_end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif layer == "OVERLAP" and words[:1] == ["POLYGON"]:
            polygon = line
            values = [dbu(value) for value in words[1:-1]]
            if list(zip(values[0::2], values[1::2])) != outline:
                sys.exit(f"lef_cover: the OVERLAP polygon of {lef_path} is not the outline of {def_path}")
        elif layer in KEPT_LAYERS and words[:1] == ["RECT"]:
            rect = tuple(dbu(value) for value in words[1:5])
            kept[layer] += clip(rect, outline_boxes)
            read[layer] += 1
        elif layer in KEPT_LAYERS and words[:1] == ["POLYGON"]:
            sys.exit(f"lef_cover: a polygon on {layer} in the OBS, which this script does not clip")
    if polygon is None:
        sys.exit(f"lef_cover: no OVERLAP polygon in {lef_path}; run lef_outline.py first")

    # Covers on M1 to M7
    output += [lines[obs], "    LAYER OVERLAP ;", polygon]
    counts = {}
    for layer in COVER_LAYERS:
        pins = sorted(box for shape_layer, box in signal_shapes if shape_layer == layer)
        for box in pins:
            if not touches(box, outline_boxes):
                sys.exit(f"lef_cover: a {layer} pin at {box} does not reach the outline, and the cover would bury it")
        holes = [grow(box, MIN_SPACING[layer]) for box in pins]
        near = [grow(box, WIDE_SPACING[layer]) for box in pins] if layer in WIDE_SPACING else []
        wide = tidy(difference(outline_boxes, near))
        band = []
        for box in near:
            band += difference(clip(box, outline_boxes), band)
        band = tidy(difference(band, holes))
        boxes = sorted(wide + band, key=lambda box: (box[1], box[0], box[3], box[2]))
        check_cover(layer, boxes, outline_boxes, holes)
        counts[layer] = len(boxes)
        covered = sum(area(box) for box in boxes)
        print(f"lef_cover: {layer} cover of {len(wide)} + {len(band)} rectangles, {len(pins)} pin gaps of "
              f"{MIN_SPACING[layer]} nm, {100.0 * covered / outline_area:.3f}% of the L")
        output.append(f"    LAYER {layer} ;")
        output += [rect_line("     ", box) for box in wide]
        if band:
            output.append(f"    LAYER {layer} DESIGNRULEWIDTH {micron(MIN_WIDTH[layer])} ;")
            output += [rect_line("     ", box) for box in band]
    for layer in KEPT_LAYERS:
        counts[layer] = len(kept[layer])
        output.append(f"    LAYER {layer} ;")
        output += [rect_line("     ", box) for box in kept[layer]]
    output.append(lines[obs_end])
    output += lines[end:]
    dropped = sum(1 for line in lines[obs + 1:obs_end] if line.split()[:1] == ["RECT"]) - sum(read.values())
    print(f"lef_cover: kept the tool's M8 and M9 obstructions clipped to the L ({read['M8']} and {read['M9']} read, "
          f"{counts['M8']} and {counts['M9']} written); dropped its {dropped} other obstruction rectangles")

    with open(lef_path, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"lef_cover: cover abstract written into {lef_path}")


if __name__ == "__main__":
    main()
