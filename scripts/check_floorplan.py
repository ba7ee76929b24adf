#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys
from collections import defaultdict

CORE_PORTS = re.compile(r"^(si_.*|frame_start|clk_core|rst_core_n)$")
EAST_PORTS = re.compile(r"^co_.*$")
SOUTH_PORTS = re.compile(r"^(ring_.*|clk_ring|rst_ring_n|scan_.*)$")
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
PIN_LAYERS = ["M4", "M5", "M6", "M7"]
BANK = "fakeram7_256x256"
ROW_BUFFER = "fakeram7_64x256"
DIFFERENCE_MAP = "fakeram_256x64"
REPEATERS = ("BUF", "HB", "INV", "CKINV")


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passes += 1
            print(f"PASS {name}{': ' + detail if detail else ''}")
        else:
            self.failures += 1
            print(f"FAIL {name}{': ' + detail if detail else ''}")


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    pin = None
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
    return masters


def statements(text):
    return [item.strip() for item in text.split(";") if item.strip()]


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA(.*?);", text).group(1)
    design["die"] = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]

    components = {}
    for item in re.split(r"^\s*-\s+", section(text, "COMPONENTS"), flags=re.M)[1:]:
        words = item.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        components[words[0]] = {
            "master": words[1],
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    design["components"] = components

    pins = {}
    for item in re.split(r"^\s*-\s+", section(text, "PINS"), flags=re.M)[1:]:
        name = item.split()[0]
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        pin = {"net": net.group(1) if net else None, "layer": None, "box": None,
               "use": use.group(1) if use else "SIGNAL"}
        if layer and placed:
            x, y = int(placed.group(2)), int(placed.group(3))
            x1, y1, x2, y2 = (int(layer.group(index)) for index in range(2, 6))
            orient = placed.group(4)
            if orient in ("N", "FN"):
                corners = [(x1, y1), (x2, y2)]
            elif orient in ("S", "FS"):
                corners = [(-x1, -y1), (-x2, -y2)]
            elif orient in ("E", "FE"):
                corners = [(-y1, x1), (-y2, x2)]
            else:
                corners = [(y1, -x1), (y2, -x2)]
            xs = [x + dx for dx, dy in corners]
            ys = [y + dy for dx, dy in corners]
            pin["layer"] = layer.group(1)
            pin["box"] = (min(xs), min(ys), max(xs), max(ys))
        pins[name] = pin
    design["pins"] = pins

    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)
    design["rows"] = [(int(x), int(y), int(step)) for x, y, step in rows]

    design["nets"] = read_nets(section(text, "NETS"))
    design["special"] = read_nets(section(text, "SPECIALNETS"))
    return design


def read_nets(text):
    nets = {}
    for item in re.split(r"^\s*-\s+", text, flags=re.M)[1:]:
        name = item.split()[0]
        head = re.split(r"\+\s+(ROUTED|FIXED|COVER|SHAPE|USE|SOURCE|WEIGHT|PROPERTY)", item, maxsplit=1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[len(name):])
        segments = []
        for route in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|V\d+)\s+(.*?)(?=\s+NEW\s|\s*$)", item, re.S):
            layer = route.group(1)
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", route.group(2)):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            segments.append((layer, points))
        nets[name] = {"connections": connections, "segments": segments}
    return nets


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def component_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    width, height = int(round(width * dbu)), int(round(height * dbu))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def pin_edge(orient, box):
    # Memory pins lie on the west edge in N, so FN and S put them east.
    return "east" if orient in ("FN", "S") else "west"


def check_outline(design, report):
    die = design["die"]
    xs = [x for x, y in die]
    ys = [y for x, y in die]
    width, height = max(xs), max(ys)
    points = set(die)
    report.check("outline polygon", len(die) == 6 and min(xs) == 0 and min(ys) == 0,
                 f"{len(die)} vertices")
    corner = [point for point in points if 0 < point[0] < width and 0 < point[1] < height]
    if len(corner) != 1:
        report.check("outline notch", False, "no inner corner at the northeast")
        return None
    notch_x, notch_y = corner[0]
    shape_ok = {(width, notch_y), (notch_x, height), (0, height), (width, 0)} <= points
    ratio = width / height
    report.check("outline aspect", abs(ratio - 1.5) <= 0.01, f"{ratio:.3f}")
    # Demand 40% of the width by 50% of the height exactly, on the site grid
    rows = design["rows"]
    row_ys = sorted({y for x, y, step in rows})
    row_pitch = min((b - a for a, b in zip(row_ys, row_ys[1:])), default=0)
    site_widths = {step for x, y, step in rows}
    on_grid = (len(site_widths) == 1 and row_pitch > 0 and notch_x % site_widths.pop() == 0
               and (notch_y - row_ys[0]) % row_pitch == 0)
    exact = 5 * notch_x == 3 * width and 2 * notch_y == height
    dbu = design["dbu"]
    report.check("notch size", shape_ok and exact and on_grid,
                 f"{(width - notch_x) / dbu:.3f} x {(height - notch_y) / dbu:.3f} um from x {notch_x / dbu:.3f}, "
                 f"y {notch_y / dbu:.3f} um, {'on' if on_grid else 'off'} the site grid")
    return (notch_x, notch_y, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--util-margin", type=float, default=10.0)
    arguments = parser.parse_args()

    report = Report()
    print(f"check_floorplan: reading {arguments.def_file}")
    settings = read_settings(arguments.config)
    lef_folder = os.path.join(arguments.platform, "lef")
    lefs = [os.path.join(lef_folder, name) for name in sorted(os.listdir(lef_folder))
            if name.startswith(("asap7sc7p5t_28_", "fakeram"))]
    masters = read_lefs(lefs)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    components = design["components"]

    print("check_floorplan: outline")
    outline = check_outline(design, report)
    if outline is None:
        return 1
    notch_x, notch_y, width, height = outline
    notch = (notch_x, notch_y, width, height)
    l_area = (width * height - (width - notch_x) * (height - notch_y)) / dbu ** 2

    print("check_floorplan: placement and utilization")
    unplaced = [name for name, component in components.items() if component["location"] is None]
    report.check("every instance placed", not unplaced, f"{len(unplaced)} unplaced")
    boxes = {name: component_box(component, masters, dbu) for name, component in components.items()
             if component["location"] is not None}
    macros = {name: box for name, box in boxes.items() if masters[components[name]["master"]]["class"] == "BLOCK"}
    cells = {name: box for name, box in boxes.items() if name not in macros}
    # Leave out filler and decap cells, which the routed design adds
    counted = {name: box for name, box in boxes.items()
               if not components[name]["master"].startswith(("FILLER", "DECAP"))}
    used = sum((box[2] - box[0]) * (box[3] - box[1]) for box in counted.values()) / dbu ** 2
    utilization = 100.0 * used / l_area
    target = float(settings.get("SCE_UTILIZATION", "62"))
    report.check("utilization over the L", abs(utilization - target) <= arguments.util_margin,
                 f"{utilization:.1f}% of {l_area:.0f} um2, target {target:.0f}%")

    print("check_floorplan: notch")
    in_notch = [name for name, box in boxes.items() if overlaps(box, notch)]
    report.check("no cell in the notch", not in_notch, ", ".join(in_notch[:5]))
    pins_in_notch = [name for name, pin in design["pins"].items() if pin["box"] and overlaps(pin["box"], notch)]
    report.check("no pin in the notch", not pins_in_notch, ", ".join(pins_in_notch[:5]))
    for kind in ("nets", "special"):
        wires = []
        for name, net in design[kind].items():
            for layer, points in net["segments"]:
                xs = [x for x, y in points]
                ys = [y for x, y in points]
                if xs and overlaps((min(xs), min(ys), max(xs) + 1, max(ys) + 1), notch):
                    wires.append(f"{name} on {layer}")
        label = "signal" if kind == "nets" else "supply"
        report.check(f"no {label} wire or via in the notch", not wires, ", ".join(wires[:5]))

    print("check_floorplan: macros and keep-outs")
    halo_x = int(float(settings.get("MACRO_ROWS_HALO_X", "2")) * dbu)
    halo_y = int(float(settings.get("MACRO_ROWS_HALO_Y", "2")) * dbu)
    counts = defaultdict(int)
    for name in macros:
        counts[components[name]["master"]] += 1
    report.check("macro count", counts[BANK] == 16 and counts[ROW_BUFFER] == 2 and counts[DIFFERENCE_MAP] == 1,
                 ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    macro_list = sorted(macros.items())
    crossing = [f"{first} and {second}" for index, (first, box) in enumerate(macro_list)
                for second, other in macro_list[index + 1:] if overlaps(box, other)]
    report.check("macros do not overlap", not crossing, ", ".join(crossing[:3]))
    outside = [name for name, box in macros.items()
               if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height or overlaps(box, notch)]
    report.check("macros inside the L", not outside, ", ".join(outside[:3]))
    intruders = []
    for name, box in macros.items():
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        intruders += [cell for cell, cell_box in cells.items() if overlaps(cell_box, keep_out)]
    report.check("macro keep-outs empty", not intruders,
                 f"{len(intruders)} cells, e.g. {', '.join(intruders[:3])}" if intruders else f"{halo_x / dbu:.1f} um")

    print("check_floorplan: macro orientation")
    banks = {name: box for name, box in macros.items() if components[name]["master"] == BANK}
    south = {name: box for name, box in banks.items() if box[1] < notch_y / 2}
    north = {name: box for name, box in banks.items() if name not in south}
    wrong = [name for name in south if components[name]["orient"] not in ("FS", "S")]
    wrong += [name for name in north if components[name]["orient"] not in ("N", "FN")]
    report.check("bank orientation", not wrong and len(south) == 10 and len(north) == 6,
                 f"{len(south)} south, {len(north)} north" + (f", wrong: {', '.join(wrong[:3])}" if wrong else ""))
    unpaired = []
    for row in (south, north):
        for name, box in row.items():
            edge = pin_edge(components[name]["orient"], box)
            partner = False
            for other, other_box in row.items():
                if other == name or pin_edge(components[other]["orient"], other_box) == edge:
                    continue
                channel = other_box[0] - box[2] if edge == "east" else box[0] - other_box[2]
                if 8 * dbu <= channel <= 16 * dbu:
                    partner = True
            if not partner:
                unpaired.append(name)
    report.check("banks in facing pairs", not unpaired, ", ".join(unpaired[:3]))
    spine = [name for name, box in macros.items()
             if components[name]["master"] == ROW_BUFFER and (components[name]["orient"] != "FN" or box[0] != 0)]
    spine += [name for name, box in macros.items()
              if components[name]["master"] == DIFFERENCE_MAP and components[name]["orient"] != "N"]
    report.check("row buffers and difference map facing the spine", not spine, ", ".join(spine))

    print("check_floorplan: pins")
    south_top = max((box[3] for box in south.values()), default=0)
    north_bottom = min((box[1] for box in north.values()), default=height)
    wrong_side = []
    for name, pin in design["pins"].items():
        port = re.sub(r"\[\d+\]$", "", name)
        box = pin["box"]
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "M9":
                wrong_side.append(f"{name} on {pin['layer']}")
        elif box is None or pin["layer"] not in PIN_LAYERS:
            wrong_side.append(f"{name} on {pin['layer']}")
        elif CORE_PORTS.match(port):
            if not (box[0] == 0 and south_top <= box[1] and box[3] <= north_bottom):
                wrong_side.append(name)
        elif EAST_PORTS.match(port):
            if not (box[2] == width and south_top <= box[1] and box[3] <= notch_y):
                wrong_side.append(name)
        elif SOUTH_PORTS.match(port):
            under_bank = any(bank[0] < box[2] and box[0] < bank[2] for bank in south.values())
            if not (box[1] == 0 and not under_bank):
                wrong_side.append(name)
        else:
            wrong_side.append(f"{name} has no side")
    report.check("pin sides and layers", not wrong_side, ", ".join(wrong_side[:5]))

    print("check_floorplan: routing layers")
    layer_settings = [settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"),
                      settings.get("MIN_CLK_ROUTING_LAYER")]
    report.check("flow routing layers", all(layer in SIGNAL_LAYERS for layer in layer_settings),
                 " ".join(str(layer) for layer in layer_settings))
    high = [f"{name} on {layer}" for name, net in design["nets"].items()
            for layer, points in net["segments"] if layer.startswith("M") and layer not in SIGNAL_LAYERS]
    report.check("signal wires on M1 to M7", not high, ", ".join(high[:5]))

    print("check_floorplan: scan chains")
    check_chains(design, masters, arguments.chains, report)

    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


def check_chains(design, masters, chain_count, report):
    components = design["components"]
    net_of = {}
    loads = defaultdict(list)
    port_net = {}
    for name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                port_net[pin] = name
            else:
                net_of[(instance, pin)] = name
                loads[name].append((instance, pin))
    for name, pin in design["pins"].items():
        if pin["net"]:
            port_net.setdefault(name, pin["net"])

    def driver(net):
        for instance, pin in loads[net]:
            if masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                return instance
        return None

    def clock_port(instance):
        seen = 0
        net = net_of.get((instance, "CLK"))
        ports = {net_name: port for port, net_name in port_net.items()}
        while net and seen < 64:
            if net in ports:
                return ports[net]
            source = driver(net)
            if source is None:
                return None
            net = net_of.get((source, "CLK")) or net_of.get((source, "A"))
            seen += 1
        return None

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    report.check("scan flops present", bool(scan_flops), f"{len(scan_flops)} SDFH")
    chains = [(f"scan_core_in[{index}]", f"scan_core_out[{index}]", "clk_core") for index in range(chain_count)]
    chains.append(("scan_ring_in", "scan_ring_out", "clk_ring"))
    def next_stage(net):
        # Follow the buffers and inverters that repair may have put on a
        # scan connection, the clock inverters (CKINVDC) among them.
        scan_inputs = []
        reaches = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            reaches.add(current)
            for instance, pin in loads[current]:
                master = components[instance]["master"]
                if pin == "SI":
                    scan_inputs.append(instance)
                elif pin == "A" and master.startswith(REPEATERS):
                    pending.append(net_of.get((instance, "Y")))
        return scan_inputs, reaches

    visited = set()
    lengths = []
    for in_port, out_port, clock in chains:
        net = port_net.get(in_port)
        order = []
        problem = None
        reached_output = False
        while net is not None:
            scan_inputs, reaches = next_stage(net)
            if port_net.get(out_port) in reaches:
                reached_output = True
            if not scan_inputs:
                break
            if len(scan_inputs) != 1:
                problem = f"net {net} feeds {len(scan_inputs)} SI pins"
                break
            flop = scan_inputs[0]
            if flop in visited or flop in order:
                problem = f"{flop} is on two chains"
                break
            order.append(flop)
            net = net_of.get((flop, "QN"))
        if problem is None and not order:
            problem = "empty"
        if problem is None and not reached_output:
            problem = f"{order[-1]} does not reach {out_port}"
        if problem is None:
            clocks = {clock_port(flop) for flop in order}
            if clocks != {clock}:
                problem = f"clocks {sorted(str(name) for name in clocks)}"
        if problem is None:
            for position, flop in enumerate(order):
                if "sync_s1" in flop:
                    following = order[position + 1] if position + 1 < len(order) else None
                    # Synthesis keeps each register's polarity, so the second
                    # stage may take the first stage's QN through an inverter.
                    _, through = next_stage(net_of.get((flop, "QN")))
                    if following is None or net_of.get((following, "D")) not in through:
                        problem = f"chain leaves synchronizer first stage {flop}"
                        break
        visited.update(order)
        lengths.append(len(order))
        report.check(f"chain {in_port} to {out_port}", problem is None,
                     problem if problem else f"{len(order)} flops on {clock}")
    missing = scan_flops - visited
    report.check("every scan flop on a chain", not missing, f"{len(missing)} left out" if missing else "")
    core = lengths[:chain_count]
    if core and min(core) > 0:
        report.check("core chains balanced", max(core) - min(core) <= max(2, max(core) // 20),
                     f"{min(core)} to {max(core)} flops")


if __name__ == "__main__":
    sys.exit(main())
