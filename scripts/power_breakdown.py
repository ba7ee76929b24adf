# Power breakdown of a sign-off run

import argparse
import collections
import hashlib
import json
import os
import re
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

ENGINE_GATE = "u_engine_clock_gate.u_icg"
MEMORY_GATE = ENGINE_GATE + "_memory"
ROW_SRAMS = ["u_rowbuf.g_sram[0].u_sram.u_macro", "u_rowbuf.g_sram[1].u_sram.u_macro"]
DIFF_SRAM = "u_motion.u_diff.u_macro"
BANKS = [f"u_compound.g_bank[{bank}].u_bank.u_macro" for bank in range(16)]
WRITE_DATA = "u_compound.bank_write_data_s10"
ADDRESS = "u_compound.bank_address_s10"
PAIRS = 8

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INPUT_PINS = {
    "A", "A1", "A2", "A3", "A4", "A5", "B", "B1", "B2", "B3", "C", "C1", "C2",
    "D", "E", "CI", "CLK", "SE", "SI", "ENA", "RESETN", "SETN",
    "clk", "ce_in", "we_in", "addr_in", "wd_in",
}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
TREE_FAMILIES = ("BUF", "INV", "HB")
BRANCHES = ["root", "trunk", "memory", "explicit", "leaf"]


class Failure(Exception):
    pass


def progress(text):
    print(f"power_breakdown: {text}", file=sys.stderr, flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def mw(watts):
    return watts * 1e3


def family(cell):
    return cell.split("_ASAP7_")[0]


def threshold(cell):
    if "_ASAP7_75t_" not in cell:
        return "macro"
    return cell.rsplit("_", 1)[1]


def drive(cell):
    match = re.search(r"x(p?)(\d+)f?$", family(cell))
    if not match:
        return None
    size = float(match.group(2))
    return size / 10 ** len(match.group(2)) if match.group(1) else size


def is_flop(cell):
    return cell.startswith(("SDFH", "DFF", "ASYNC_DFF"))


def is_gate(cell):
    return cell.startswith("ICG")


def is_macro(cell):
    return "_ASAP7_" not in cell and not cell.startswith(PHYSICAL)


# Readers

def read_report(path):
    with open(need(path)) as handle:
        report = json.load(handle)
    try:
        figures = report["figures"]
        power = report["checks"]["power"]
    except KeyError as error:
        raise Failure(f"{path}: no {error} in the report, was the power check run?")
    for name in ("power_mw", "macro_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "clock_power_mw", "leakage_power_mw", "workload_ns"):
        if name not in figures:
            raise Failure(f"{path}: figure {name} missing")
    return report, figures, power


def read_limits(path):
    with open(need(path), "rb") as handle:
        limits = tomllib.load(handle)
    try:
        macro_mw = limits["power"]["macro_mw"]
    except KeyError:
        raise Failure(f"{path}: no [power.macro_mw] table")
    goal = None
    for entry in limits.get("goal", []):
        if entry.get("figure") == "power_mw":
            goal = float(entry["max"])
    clocks = [clock["name"] for clock in limits.get("timing", {}).get("clock", [])
              if clock["name"] != "*"]
    period = float(limits["timing"]["max_delay_ns"])
    return macro_mw, goal, clocks, period


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell, internal, switching, leakage, total = fields
                rows[name] = (cell, float(internal), float(switching), float(leakage), float(total))
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applying = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if applying:
                continue
            match = pattern.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot parse {line!r}")
            elif line.startswith("foreach {objects setter}"):
                # The rest of the file applies the values to pins and ports.
                applying = True
            elif line.strip():
                raise Failure(f"{path}:{number}: cannot parse {line!r}")
    if not applying:
        raise Failure(f"{path}: the closing block that applies the values is missing")
    return activity


def read_netlist(path):
    with open(need(path)) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    cell_pattern = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
    instances = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            modules += 1
            continue
        if word in ("input", "output", "inout", "wire", "assign"):
            continue
        match = cell_pattern.match(statement)
        if not match:
            raise Failure(f"{path}: cannot parse statement {statement[:120]!r}")
        cell, name, connections = match.groups()
        pins = {}
        for pin in pin_pattern.finditer(connections):
            value = pin.group(2).strip()
            if value.startswith("{"):
                pins[pin.group(1)] = [net.strip().lstrip("\\") for net in value.strip("{}").split(",")]
            else:
                pins[pin.group(1)] = value.lstrip("\\")
        if pin_pattern.sub("", connections).replace(",", "").strip():
            raise Failure(f"{path}: cannot parse the pins of {name}")
        instances[name.lstrip("\\")] = (cell, pins)
    if modules != 1:
        raise Failure(f"{path}: {modules} modules, a flat netlist has one")
    return instances


def read_macro_libs(folder):
    # Energy per clock transition of each memory, from the views sign-off read
    energies = {}
    names = sorted(name for name in os.listdir(folder) if re.match(r"macro\d+\.lib$", name))
    if not names:
        raise Failure(f"{folder}: no macro*.lib")
    for name in names:
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        library = re.search(r"^library\s*\(\s*(\w+)\s*\)", text, re.M)
        load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r'voltage_unit\s*:\s*"([\d.]+)V"', text)
        clock = block(text, r"pin\s*\(\s*clk\s*\)\s*\{")
        if not (library and load and voltage and clock):
            raise Failure(f"{folder}/{name}: cannot find the library name, units or clk pin")
        values = []
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r".*?values\s*\(\s*\"([^\"]+)\"", clock, re.S)
            if not table:
                raise Failure(f"{folder}/{name}: no {edge} on clk")
            numbers = [float(value) for value in table.group(1).split(",")]
            values.append(sum(numbers) / len(numbers))
        # The tables are in units of capacitance times voltage squared.
        scale = {"ff": 1e-15, "pf": 1e-12}[load.group(2).lower()] * float(load.group(1))
        energies[library.group(1)] = sum(values) / 2 * scale * float(voltage.group(1)) ** 2
    return energies


def block(text, opening):
    # Return the body of the first group that opens with the pattern
    match = re.search(opening, text)
    if not match:
        return None
    depth = 1
    for position in range(match.end(), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():position]
    return None


def read_census(path):
    census = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        wanted = ["clock", "instance", "cell", "kind", "depth", "gate"]
        if header[:6] != wanted:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields")
            clock, name, cell, kind, depth, gate = fields[:6]
            census[name.replace("\\", "")] = (clock, cell, kind, int(depth), gate.replace("\\", ""))
    return census


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Connectivity

def connect(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
                raise Failure(f"pin {pin} of {cell} is neither a known input nor output")
            for net in nets if isinstance(nets, list) else [nets]:
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def output_nets(pins):
    return [net for pin, net in pins.items() if pin in OUTPUT_PINS and isinstance(net, str)]


def trace_clocks(instances, loads, clocks):
    # Walk from each clock port through buffers, inverters and gates
    tree = {}
    gates = {}
    sinks = {}
    strays = []
    for clock in clocks:
        pending = [(clock, "root", 0)]
        while pending:
            net, gate, depth = pending.pop()
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if is_gate(cell) and pin == "CLK":
                    gates[name] = (clock, gate, depth + 1)
                    pending.append((pins["GCLK"], name, depth + 1))
                elif family(cell).startswith(TREE_FAMILIES) and pin == "A":
                    tree[name] = (clock, gate, depth + 1)
                    pending.append((pins["Y"], gate, depth + 1))
                elif pin in ("CLK", "clk"):
                    sinks[name] = (clock, gate, net)
                else:
                    strays.append((name, pin))
    return tree, gates, sinks, strays


def gate_class(name):
    if name == "root":
        return "root"
    if name == ENGINE_GATE:
        return "trunk"
    if name == MEMORY_GATE:
        return "memory"
    if "." in name:
        return "explicit"
    return "leaf"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def unit_of(name):
    if "." not in name:
        return "top"
    head = name.split(".", 1)[0]
    return re.sub(r"\[\d+\]$", "", head)


def register_group(name):
    base = re.sub(r"\$_[A-Z0-9]+_.*$", "", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    return re.sub(r"g_lane\[\d+\]", "g_lane[*]", base)


def bit_index(name):
    match = re.search(r"\[(\d+)\]\$", name)
    return int(match.group(1)) if match else None


def origin(name):
    if "." in name:
        return "named in the RTL"
    if re.fullmatch(r"_\d+_", name):
        return "synthesis"
    return re.sub(r"\d+", "N", name)


def assign_units(instances, loads, anchors):
    # Give each unnamed cell the unit that most of its loads belong to
    units = dict(anchors)
    sys.setrecursionlimit(200000)

    def resolve(name):
        if name in units:
            return units[name]
        units[name] = None
        votes = collections.Counter()
        for net in output_nets(instances[name][1]):
            for load, _ in loads.get(net, []):
                unit = resolve(load)
                if unit:
                    votes[unit] += 1
        unit = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] if votes else "top"
        units[name] = unit
        return unit

    for name in instances:
        resolve(name)
    return units


# Flop clock-pin model

def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    smallest = 1e-9 * max(abs(matrix[i][i]) for i in range(size))
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        if abs(rows[column][column]) <= smallest:
            return None
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fit(samples):
    size = len(samples[0][0])
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for x, internal in samples:
        for i in range(size):
            vector[i] += x[i] * internal
            for j in range(size):
                matrix[i][j] += x[i] * x[j]
    result = solve(matrix, vector)
    if result is None or min(result) <= 0:
        return None
    residual = sum((internal - sum(c * v for c, v in zip(result, x))) ** 2 for x, internal in samples)
    total = sum(internal ** 2 for _, internal in samples)
    return result + [1 - residual / total]


# Tables

def table(title, header, rows, note=None):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "~" * len(title), ""]
    if note:
        lines += [note, ""]
    lines.append(rule)
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines) + "\n")


def literal(title, lines):
    print(title + "\n" + "~" * len(title) + "\n\n::\n")
    for line in lines:
        print("    " + line)
    print()


def f3(value):
    return f"{value:.3f}"


def pct(value):
    return f"{100 * value:.2f}"


def sums(rows, names):
    total = [0.0, 0.0, 0.0, 0.0]
    for name in names:
        for i in range(4):
            total[i] += rows[name][i + 1]
    return total


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off power run down by memory, "
                                     "register group, clock tree and unit.")
    parser.add_argument("run", help="sign-off output folder (report.json, power/, activity/)")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff/sce.limits.toml"))
    parser.add_argument("--netlist", help="flat routed netlist (default: the run's layout/final.v)")
    parser.add_argument("--def", dest="def_file", help="routed DEF, checked against the report's hash")
    parser.add_argument("--synth", default=os.path.join(ROOT, "build/sce/synth/sce.v"),
                        help="synthesized netlist, checked against the report's hash; '' to skip")
    parser.add_argument("--tree", help="clock-tree census of the same layout (optional)")
    parser.add_argument("--tables-only", action="store_true",
                        help="print the tables and leave out the levers, for a design that has them")
    parser.add_argument("--groups", type=int, default=0,
                        help="print only the N register groups of highest power")
    args = parser.parse_args()
    try:
        run(args)
    except Failure as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        sys.exit(1)


def run(args):
    folder = args.run

    # Read sign-off's outputs
    progress(f"reading {folder}/report.json")
    report, figures, power = read_report(os.path.join(folder, "report.json"))
    if power.get("status") != "pass":
        raise Failure(f"the power check of {folder} did not pass")
    macro_mw, goal, clocks, period = read_limits(args.limits)
    progress(f"reading {folder}/power/instances.tsv")
    rows = read_instances(os.path.join(folder, "power/instances.tsv"))
    progress(f"reading {folder}/activity/activity.tcl")
    activity = read_activity(os.path.join(folder, "activity/activity.tcl"))
    energies = read_macro_libs(os.path.join(folder, "power"))

    # Check the layout is the one sign-off read
    recorded = report.get("inputs", {})
    for path in (args.def_file, args.synth):
        if not path:
            continue
        keys = [key for key in recorded
                if os.path.normpath(os.path.abspath(path)).endswith("/" + "/".join(key.split("/")[-2:]))]
        if not keys:
            raise Failure(f"sign-off recorded no input like {path}")
        progress(f"hashing {path}")
        if sha256(need(path)) != recorded[keys[0]]:
            raise Failure(f"{path} is not the {keys[0]} that sign-off read")
    netlist = args.netlist or os.path.join(folder, "layout/final.v")
    progress(f"reading {netlist}")
    instances = read_netlist(netlist)
    for name, (cell, _) in instances.items():
        if name not in rows:
            raise Failure(f"{name} of the netlist has no power row")
        if rows[name][0] != cell:
            raise Failure(f"{name} is {cell} in the netlist and {rows[name][0]} in the power rows")
    drivers, loads = connect(instances)

    # Check the totals against the report
    memory_figure = 0.0
    for name, row in rows.items():
        if is_macro(row[0]):
            if row[0] not in macro_mw:
                raise Failure(f"no memory figure for {row[0]} in {args.limits}")
            memory_figure += macro_mw[row[0]]
    cells_mw = mw(sum(row[4] for row in rows.values()))
    if abs(cells_mw + memory_figure - figures["power_mw"]) > 0.05:
        raise Failure(f"instances ({cells_mw:.3f} mW) and memory figures ({memory_figure:.1f} mW) "
                      f"do not add up to power_mw {figures['power_mw']:.3f}; wrong limits file?")

    # Find the clocks' rates
    roots = {}
    for clock in clocks:
        if clock not in activity:
            raise Failure(f"no activity for the clock port {clock}")
        roots[clock] = activity[clock][0]
    core = clocks[0]
    core_toggles = roots[core]
    frequency = core_toggles / 2
    if abs(1e9 / frequency - period) > 0.001:
        raise Failure(f"the workload ran {core} at {1e12 / frequency:.1f} ps, "
                      f"the limits give {period * 1e3:.0f} ps")

    def toggles(key):
        if key not in activity:
            raise Failure(f"no activity for {key}")
        return activity[key][0]

    def probability(key):
        if key not in activity:
            raise Failure(f"no activity for {key}")
        return activity[key][1]

    # Trace the clock network
    progress("tracing the clock network")
    tree, gates, sinks, strays = trace_clocks(instances, loads, clocks)
    census = read_census(args.tree) if args.tree else None
    if census is not None:
        for name in census:
            if name not in rows:
                raise Failure(f"census cell {name} is not in this design")
        buffers = {name: value for name, value in census.items() if value[2] != "gate"}
        agree = sum(1 for name, value in buffers.items()
                    if name in tree and tree[name][1] == value[4])
        tree_source = (f"clock-tree census: {len(buffers)} buffers, "
                       f"{agree} hang on the same gate in the netlist trace ({len(tree)} found)")
        tree_cells = {name: (value[0], value[4]) for name, value in buffers.items()}
    else:
        tree_source = f"netlist trace: {len(tree)} buffers and inverters"
        tree_cells = {name: (value[0], value[1]) for name, value in tree.items()}

    # Classify every cell
    kinds = {}
    for name, row in rows.items():
        cell = row[0]
        if cell.startswith(PHYSICAL):
            kinds[name] = "physical"
        elif is_macro(cell):
            kinds[name] = "memory"
        elif is_flop(cell):
            kinds[name] = "flop"
        elif is_gate(cell):
            kinds[name] = "gate"
        elif name in tree_cells:
            kinds[name] = "tree"
        else:
            kinds[name] = "combinational"

    # Assign units
    anchors = {}
    for name in instances:
        if kinds[name] in ("flop", "memory") or "." in name:
            anchors[name] = unit_of(name)
        elif kinds[name] == "tree":
            anchors[name] = "clock"
    gated_units = collections.defaultdict(collections.Counter)
    for name, (clock, gate, net) in sinks.items():
        gated_units[gate][unit_of(name)] += 1
    for name in gates:
        if name not in anchors:
            votes = gated_units[name] or collections.Counter({"clock": 1})
            anchors[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
    units = assign_units(instances, loads, anchors)

    flops = [name for name in instances if kinds[name] == "flop"]
    for name in flops:
        if name not in sinks:
            raise Failure(f"flop {name} has no clock from {clocks}")
    for name, (cell, pins) in instances.items():
        if kinds[name] == "flop" and "QN" not in pins and "Q" not in pins:
            raise Failure(f"flop {name} has no output pin")

    def flop_output(name):
        pins = instances[name][1]
        return "QN" if "QN" in pins else "Q"

    # Fit the flop clock-pin energy
    progress("fitting flop internal power")
    samples = collections.defaultdict(list)
    for name in flops:
        rates = (toggles(name + ".CLK"), toggles(name + "." + flop_output(name)),
                 toggles(name + ".D") if "D" in instances[name][1] else 0.0)
        samples[rows[name][0]].append((rates, rows[name][1]))
    pooled = fit([sample for group in samples.values() for sample in group])
    if pooled is None:
        raise Failure("cannot fit flop internal power to clock and output toggles")
    models = {}
    for cell, group in samples.items():
        model = fit(group) if len(group) >= 50 else None
        models[cell] = (model or pooled, len(group), model is not None)

    def clock_pin(name):
        return models[rows[name][0]][0][0] * toggles(name + ".CLK")

    def output_part(name):
        return models[rows[name][0]][0][1] * toggles(name + "." + flop_output(name))

    # Summary
    design_mw = figures["power_mw"] - memory_figure
    print(f"Sign-off run {os.path.basename(os.path.normpath(folder))}: clock {core} at "
          f"{1e12 / frequency:.0f} ps, workload {figures['workload_ns']:.0f} ns\n")
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, row in rows.items():
        entry = by_kind[kinds[name]]
        entry[0] += 1
        for i in range(4):
            entry[i + 1] += row[i + 1]
    labels = [("memory", "Memories, Liberty pins"), ("flop", "Flip-flops"), ("gate", "Clock gates"),
              ("tree", "Clock-tree buffers"), ("combinational", "Combinational"),
              ("physical", "Fill, decap and tap")]
    summary = [("Memory figures of the limits", len([n for n in rows if kinds[n] == "memory"]),
                "", "", "", f3(memory_figure))]
    for kind, label in labels:
        count, internal, switching, leakage, total = by_kind[kind]
        summary.append((label, count, f3(mw(internal)), f3(mw(switching)), f3(mw(leakage)), f3(mw(total))))
    summary.append(("Total", len(rows), "", "", "", f3(cells_mw + memory_figure)))
    table("Power by kind of cell", ["Kind", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW"],
          summary,
          note=f"Report: power_mw {figures['power_mw']:.3f}, macro {figures['macro_power_mw']:.3f}, "
               f"sequential {figures['sequential_power_mw']:.3f}, clock {figures['clock_power_mw']:.3f}, "
               f"combinational {figures['combinational_power_mw']:.3f}, leakage "
               f"{figures['leakage_power_mw']:.3f}. The design less the memory figures: {design_mw:.3f} mW.")

    # Memories
    memory_rows = []
    memory_info = {}
    for name in sorted((n for n in rows if kinds[n] == "memory"), key=lambda n: (rows[n][0], natural(n))):
        cell, internal, switching, leakage, total = rows[name]
        if cell not in energies:
            raise Failure(f"no Liberty view of {cell} among the run's macro*.lib")
        pins = instances[name][1]
        clock_power = energies[cell] * toggles(name + ".clk")
        access = probability(name + ".ce_in")
        clock_share = toggles(name + ".clk") / core_toggles
        memory_info[name] = (cell, clock_power, access, clock_share, internal, switching, leakage)
        memory_rows.append((name.replace(".u_macro", ""), cell, f"{macro_mw[cell]:.1f}",
                            f3(mw(clock_power)), f3(mw(internal - clock_power)), f3(mw(switching)),
                            f3(mw(leakage)), f3(mw(total)), f3(macro_mw[cell] + mw(total)),
                            pins["ce_in"], pct(access), pct(clock_share)))
    table("Memories", ["Memory", "Cell", "Figure mW", "Clock pin mW", "Other pins mW", "Switching mW",
                       "Leakage mW", "Liberty mW", "Macro mW", "ce_in net", "Access %", "Clocked %"],
          memory_rows,
          note="Liberty mW is the macro's power less its memory figure. Access is the static probability "
               "of the net at ce_in, Clocked the clock pin's toggles against the core clock's. "
               + ", ".join(f"{cell} {energy * 1e12:.3f} pJ per clock transition"
                           for cell, energy in sorted(energies.items())) + ".")

    # Bank pairs
    bank_access = [probability(bank + ".ce_in") for bank in BANKS]
    total_access = sum(bank_access)
    write_share = sum(probability(bank + ".we_in") for bank in BANKS) / len(BANKS)
    pair_access = [bank_access[2 * pair] + bank_access[2 * pair + 1] for pair in range(PAIRS)]
    pair_write = [write_share * share / total_access for share in pair_access]
    table("Bank pairs", ["Pair", "Banks", "Access %", "Write %"],
          [(pair, f"{2 * pair}, {2 * pair + 1}", pct(pair_access[pair]), pct(pair_write[pair]))
           for pair in range(PAIRS)]
          + [("all", "0 to 15", pct(total_access), pct(write_share))],
          note="Access is the sum of both banks' ce_in probabilities. The write flag (we_in, one copy "
               "per pair) is high in the cycles after a write request; a pair's write share assumes "
               "its writes and reads come in the same proportion as all accesses.")

    # Flop model
    table("Flip-flop internal power model",
          ["Cell", "Flops", "Clock fJ", "Output fJ", "D fJ", "Fit R2", "Own fit"],
          [(cell, count, f"{model[0] * 1e15:.3f}", f"{model[1] * 1e15:.3f}", f"{model[2] * 1e15:.3f}",
            f"{model[3]:.4f}", "yes" if own else "pooled")
           for cell, (model, count, own) in sorted(models.items())],
          note="Each flop's internal power, fitted as energy per transition at its clock pin, output and "
               "D pin times that pin's toggles; cells with fewer than 50 flops or a degenerate fit take "
               "the fit over all flops. The clock part is the clock-pin power below. R2 is taken about zero, as the fit has no "
               "constant term.")

    # Flops by unit
    flop_gate = {}
    flop_kind = {}
    for name in flops:
        clock, gate, _ = sinks[name]
        gated = gate_class(gate) in ("leaf", "explicit")
        flop_gate[name] = (clock, gate, gated)
        flop_kind[name] = "gated" if gated else "mux enable" if "$_DFFE_" in name else "plain"
    unit_rows = collections.defaultdict(lambda: collections.Counter())
    for name in flops:
        entry = unit_rows[units[name]]
        entry["flops"] += 1
        entry[flop_kind[name]] += 1
        entry["clock"] += clock_pin(name)
        for i, key in enumerate(("internal", "switching", "leakage", "total")):
            entry[key] += rows[name][1 + i]
    ordered = sorted(unit_rows.items(), key=lambda item: -item[1]["total"])
    ordered.append(("all", sum((entry for _, entry in ordered), collections.Counter())))
    table("Flip-flops by unit", ["Unit", "Flops", "Plain", "Mux enable", "Gated", "Clock pin mW", "Internal mW",
                                 "Switching mW", "Leakage mW", "Total mW"],
          [(unit, e["flops"], e["plain"], e["mux enable"], e["gated"])
           + tuple(f3(mw(e[key])) for key in ("clock", "internal", "switching", "leakage", "total"))
           for unit, e in ordered],
          note="Plain flops ($_DFF_) load every cycle their clock runs, mux-enable flops ($_DFFE_ with no "
               "gate) hold through a mux at D and are clocked every cycle too, gated flops sit behind a "
               "gate below the engine gate.")

    # Flops by register group
    groups = collections.defaultdict(list)
    for name in flops:
        groups[register_group(name)].append(name)
    group_rows = []
    group_info = {}
    for group, members in groups.items():
        gated = [name for name in members if flop_gate[name][2]]
        member_kinds = {flop_kind[name] for name in members}
        kind = member_kinds.pop() if len(member_kinds) == 1 else "mixed"
        gate_names = sorted({flop_gate[name][1] for name in gated})
        open_share = (sum(probability(flop_gate[name][1] + ".ENA") for name in gated) / len(gated)
                      if gated else None)
        clock_share = sum(toggles(name + ".CLK") / roots[flop_gate[name][0]] for name in members) / len(members)
        change = sum(toggles(name + "." + flop_output(name)) / roots[flop_gate[name][0]] * 2
                     for name in members) / len(members)
        clock_power = sum(clock_pin(name) for name in members)
        total = sum(rows[name][4] for name in members)
        group_info[group] = (members, kind, clock_power, total, clock_share, change)
        loads_share = ""
        if group == WRITE_DATA:
            loads_share = f"{pct(write_share)} (write)"
        elif group == ADDRESS:
            loads_share = f"{pct(total_access)} (access)"
        elif open_share is not None:
            loads_share = pct(open_share)
        group_rows.append((group, unit_of(members[0]), len(members), kind,
                           len(gate_names) if gated else "", loads_share, pct(clock_share), pct(change),
                           f3(mw(clock_power)), f3(mw(total)), clock_power, total))
    group_rows.sort(key=lambda row: -row[-1])
    shown = group_rows[:args.groups] if args.groups else group_rows
    rest = group_rows[len(shown):]
    printed = [row[:-2] for row in shown]
    if rest:
        printed.append((f"{len(rest)} other groups", "", sum(row[2] for row in rest), "", "", "", "", "",
                        f3(mw(sum(row[-2] for row in rest))), f3(mw(sum(row[-1] for row in rest)))))
    table("Flip-flops by register group",
          ["Group", "Unit", "Flops", "Kind", "Gates", "Loads %", "Clocked %", "Changes %",
           "Clock pin mW", "Total mW"],
          printed,
          note="Loads is the share of cycles its gate is open (static probability at the gates' ENA "
               "pins) or, for the plain bank groups, the share of cycles the RTL loads new data. Clocked "
               "is the clock pin's toggles against its clock's root, Changes the output's toggles per "
               "cycle of the root.")

    # Flops clocked without new data
    idle = sorted(((group, info) for group, info in group_info.items() if info[4] > 0.5 and info[5] < 0.005),
                  key=lambda item: -item[1][2])
    large = [(group, info) for group, info in idle if info[2] >= 5e-6]
    small = [info for group, info in idle if info[2] < 5e-6]
    table("Groups clocked on most cycles whose outputs hardly change",
          ["Group", "Flops", "Kind", "Clocked %", "Changes %", "Clock pin mW", "Total mW"],
          [(group, len(info[0]), info[1], pct(info[4]), pct(info[5]), f3(mw(info[2])), f3(mw(info[3])))
           for group, info in large]
          + [(f"{len(small)} groups under 5 uW each", sum(len(info[0]) for info in small), "", "", "",
              f3(mw(sum(info[2] for info in small))), f3(mw(sum(info[3] for info in small))))]
          + [("all", sum(len(info[0]) for _, info in idle), "", "", "",
              f3(mw(sum(info[2] for _, info in idle))), f3(mw(sum(info[3] for _, info in idle))))],
          note="Clocked on more than half the cycles of their root, outputs changing on fewer than 0.5 %.")

    # Clock tree by gate
    tree_rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (clock, gate) in tree_cells.items():
        label = gate_class(gate)
        key = (clock, label)
        entry = tree_rows[key]
        entry[0] += 1
        for i in range(4):
            entry[1 + i] += rows[name][1 + i]
    descriptions = {"root": "root, free-running", "trunk": f"engine gate trunk ({ENGINE_GATE})",
                    "memory": f"memory tree ({MEMORY_GATE})", "explicit": "behind RTL gates",
                    "leaf": "behind the inferred leaf gates"}
    table("Clock-tree buffers by the gate above", ["Clock", "Branch", "Buffers", "Internal mW", "Switching mW",
                                                    "Leakage mW", "Total mW"],
          [(clock, descriptions[label], e[0], f3(mw(e[1])), f3(mw(e[2])), f3(mw(e[3])), f3(mw(e[4])))
           for (clock, label), e in sorted(tree_rows.items(),
                                           key=lambda item: (item[0][0], BRANCHES.index(item[0][1])))],
          note=f"From the {tree_source}.")
    gate_rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (clock, _, _) in gates.items():
        label = ("engine" if name == ENGINE_GATE else "memory copy" if name == MEMORY_GATE
                 else "explicit (banks)" if "." in name else "inferred leaf")
        entry = gate_rows[(clock, label)]
        entry[0] += 1
        for i in range(4):
            entry[1 + i] += rows[name][1 + i]
        entry[5] += probability(name + ".ENA")
    table("Clock gates", ["Clock", "Gates", "Count", "Mean ENA %", "Internal mW", "Switching mW",
                          "Leakage mW", "Total mW"],
          [(clock, label, e[0], pct(e[5] / e[0]), f3(mw(e[1])), f3(mw(e[2])), f3(mw(e[3])), f3(mw(e[4])))
           for (clock, label), e in sorted(gate_rows.items())])

    # Combinational cells
    comb = [name for name in rows if kinds[name] == "combinational"]
    for name in comb:
        if name not in instances:
            raise Failure(f"combinational cell {name} is missing from the netlist")
    comb_units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    comb_origins = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in comb:
        for key, store in ((units[name], comb_units), (origin(name), comb_origins)):
            entry = store[key]
            entry[0] += 1
            for i in range(4):
                entry[1 + i] += rows[name][1 + i]
    for title, store, label in (("Combinational cells by unit", comb_units, "Unit"),
                                ("Combinational cells by origin", comb_origins, "Origin")):
        ordered = sorted(store.items(), key=lambda item: -item[1][4])
        table(title, [label, "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW"],
              [(key, e[0], f3(mw(e[1])), f3(mw(e[2])), f3(mw(e[3])), f3(mw(e[4]))) for key, e in ordered]
              + [("all", sum(e[0] for _, e in ordered))
                 + tuple(f3(mw(sum(e[i] for _, e in ordered))) for i in range(1, 5))],
              note="An unnamed cell takes the unit that most of its loads belong to, so a cell "
                   "between units counts where it delivers." if label == "Unit" else
                   "Names given by synthesis (_N_), the layout's repair steps (rebufferN, holdN, ...) "
                   "or kept from the RTL.")

    # Leakage
    leak = collections.defaultdict(float)
    thresholds = ["L", "R", "SL", "macro"]
    for name, row in rows.items():
        leak[(kinds[name], threshold(row[0]))] += row[3]
    kinds_order = ["memory", "flop", "gate", "tree", "combinational", "physical"]
    table("Leakage by threshold voltage and kind (mW)", ["Kind"] + thresholds + ["Total"],
          [(kind,) + tuple(f3(mw(leak[(kind, vt)])) for vt in thresholds)
           + (f3(mw(sum(leak[(kind, vt)] for vt in thresholds))),) for kind in kinds_order]
          + [("all",) + tuple(f3(mw(sum(leak[(kind, vt)] for kind in kinds_order))) for vt in thresholds)
             + (f3(mw(sum(leak.values()))),)])

    # Resized cells
    resize_lines = []
    upsized_bound = 0.0
    upsized = [0, 0.0]
    if args.synth:
        progress(f"reading {args.synth}")
        synthesized = read_netlist(args.synth)
        resized = collections.defaultdict(lambda: [0, 0.0])
        for name in comb:
            cell = rows[name][0]
            if name not in synthesized:
                key = "added after synthesis"
            else:
                before = synthesized[name][0]
                old, new = drive(before), drive(cell)
                if family(before).rstrip("f") == family(cell).rstrip("f") or old is None or new is None:
                    key = ("same cell" if before == cell else "threshold voltage changed")
                elif re.sub(r"x.*$", "", family(before)) != re.sub(r"x.*$", "", family(cell)):
                    key = "function changed"
                elif new > old:
                    key = "upsized"
                    upsized[0] += 1
                    upsized[1] += rows[name][4]
                    upsized_bound += (rows[name][1] + rows[name][3]) * (1 - old / new)
                else:
                    key = "downsized"
            resized[key][0] += 1
            resized[key][1] += rows[name][4]
        table("Combinational cells against the synthesized netlist", ["Change", "Cells", "Total mW"],
              [(key, e[0], f3(mw(e[1]))) for key, e in sorted(resized.items(), key=lambda item: -item[1][1])])
        resize_lines.append(f"upsized since synthesis: {upsized[0]} cells, {mw(upsized[1]):.3f} mW; "
                            f"back at their synthesized size their internal and leakage power would "
                            f"scale by size: at most {mw(upsized_bound):.3f} mW")
    else:
        resize_lines.append("synthesized netlist not given: resized cells not counted")

    if args.tables_only:
        progress("levers left out (--tables-only)")
        progress("done")
        return

    # Lever 1: own gates for the row and difference SRAMs
    progress("predicting the levers")
    bank_gates = [name for name in gates if "." in name and name not in (ENGINE_GATE, MEMORY_GATE)]
    if not bank_gates:
        raise Failure("no explicit memory gates to take a gate's cost from")
    gate_fixed = sum(rows[n][1] + rows[n][3] for n in bank_gates) / len(bank_gates)
    gate_switching = sum(rows[n][2] for n in bank_gates) / len(bank_gates)
    gate_share = sum(toggles(n + ".GCLK") for n in bank_gates) / len(bank_gates) / core_toggles
    lines = []
    memory_saving = 0.0
    for name in ROW_SRAMS + [DIFF_SRAM]:
        cell, clock_power, access, clock_share, *_ = memory_info[name]
        after = energies[cell] * core_toggles * access
        cost = gate_fixed + gate_switching * access / gate_share
        saving = clock_power - after - cost
        memory_saving += saving
        lines.append(f"{name.replace('.u_macro', '')}: {energies[cell] * 1e12:.3f} pJ x "
                     f"({toggles(name + '.clk') / 1e9:.3f} - {core_toggles / 1e9:.3f} x {access:.4f}) G/s "
                     f"= {mw(clock_power):.3f} - {mw(after):.3f} mW, less gate {mw(cost):.3f} mW "
                     f"= {mw(saving):.3f} mW")
    lines.append(f"gate cost: mean of the {len(bank_gates)} bank gates, {mw(gate_fixed):.4f} mW internal and "
                 f"leakage plus {mw(gate_switching):.4f} mW switching at {pct(gate_share)} % clocked, "
                 f"scaled to the access share")
    lines.append(f"lever 1 total: {mw(memory_saving):.3f} mW")
    literal("Lever 1: own clock gates for the row and difference SRAMs", lines)

    # Lever 2: bank pair write data and address behind pair gates
    lever = {name: group for group in (WRITE_DATA, ADDRESS) for name in group_info.get(group, ([],))[0]}
    if not lever:
        raise Failure(f"no {WRITE_DATA} or {ADDRESS} flops")
    clock_now = clock_after = 0.0
    output_now = output_after = 0.0
    cone_cells = set()
    counts = collections.Counter()
    for name, group in lever.items():
        counts[group] += 1
        if flop_gate[name][2]:
            raise Failure(f"{name} already sits behind a gate")
        width = 256 if group == WRITE_DATA else 8
        pair = bit_index(name) // width
        load = pair_write[pair] if group == WRITE_DATA else pair_access[pair]
        scale = pair_write[pair] / write_share if group == WRITE_DATA else pair_access[pair] / total_access
        energy = models[rows[name][0]][0][0]
        clock_now += energy * toggles(name + ".CLK")
        clock_after += energy * core_toggles * load
        cone = output_part(name) + rows[name][2]
        pending = [instances[name][1][flop_output(name)]]
        while pending:
            net = pending.pop()
            for load_name, pin in loads.get(net, []):
                cell = instances[load_name][0]
                if kinds[load_name] == "combinational" and family(cell).startswith(TREE_FAMILIES):
                    cone_cells.add(load_name)
                    cone += rows[load_name][1] + rows[load_name][2]
                    pending.append(instances[load_name][1]["Y"])
        output_now += cone
        output_after += cone * scale
    # Clock buffers that drive nothing but these flops
    below = collections.defaultdict(set)
    for name in flops:
        net = sinks[name][2]
        seen = set()
        while net in drivers:
            driver = drivers[net][0]
            if driver in seen or kinds.get(driver) != "tree":
                break
            seen.add(driver)
            below[driver].add(name)
            net = instances[driver][1]["A"]
    only = [buffer for buffer, members in below.items() if members and members <= set(lever)]
    only_power = sum(rows[b][1] + rows[b][2] for b in only)
    only_share = clock_after / clock_now
    holds = {drivers[instances[name][1]["D"]][0] for name in lever if instances[name][1]["D"] in drivers}
    hold_power = sum(rows[name][4] for name in holds)
    only_after = only_power * only_share
    leaf_gates = [name for name in gates if gate_class(name) == "leaf" and gates[name][0] == core]
    new_gate_cost = sum(rows[n][4] for n in leaf_gates) / len(leaf_gates) if leaf_gates else gate_fixed
    pair_saving = (clock_now - clock_after) + (output_now - output_after) + (only_power - only_after) \
        - 2 * PAIRS * new_gate_cost
    lines = [
        f"flops: {counts[WRITE_DATA]} write data, {counts[ADDRESS]} address, clocked at "
        f"{pct(clock_now / sum(models[rows[n][0]][0][0] for n in lever) / core_toggles)} % of core edges",
        f"write data loads on its pair's writes ({pct(sum(pair_write) / PAIRS)} % of cycles on average), "
        f"address on its pair's accesses ({pct(sum(pair_access) / PAIRS)} %)",
        f"clock pins: {mw(clock_now):.3f} mW now, {mw(clock_after):.3f} mW behind pair gates: "
        f"saves {mw(clock_now - clock_after):.3f} mW",
        f"outputs into the macro pins ({len(cone_cells)} buffers and inverters, the flops' own output "
        f"part and switching): {mw(output_now):.3f} mW now, {mw(output_after):.3f} mW when each copy "
        f"changes only on its pair's access: saves {mw(output_now - output_after):.3f} mW",
        f"clock buffers that drive only these flops: {len(only)}, {mw(only_power):.3f} mW, scaled as the "
        f"flops' clock pins (to {pct(only_share)} % of today): saves {mw(only_power - only_after):.3f} mW",
        f"cost: {2 * PAIRS} gates at the mean of the core's {len(leaf_gates)} leaf gates, "
        f"{mw(new_gate_cost):.4f} mW each: {mw(2 * PAIRS * new_gate_cost):.3f} mW",
        f"lever 2 total: {mw(pair_saving):.3f} mW",
        f"not counted: the {len(holds)} cells that drive the flops' D pins today (the hold muxes), "
        f"{mw(hold_power):.3f} mW",
    ]
    literal("Lever 2: bank pair write data and address behind pair gates", lines)

    # Lever 3: clock tree
    trunk = [(n, v) for n, v in tree_cells.items() if gate_class(v[1]) == "trunk"]
    behind = [(n, v) for n, v in tree_cells.items() if gate_class(v[1]) == "leaf" and v[0] == core]
    lines = []
    for label, members in (("trunk of the engine gate", trunk), ("behind the leaf gates", behind)):
        total = sum(rows[n][4] for n, _ in members)
        lines.append(f"{label}: {len(members)} buffers, {mw(total):.3f} mW, "
                     f"{mw(total / len(members)) * 1e3 if members else 0:.2f} uW each, "
                     f"{mw(sum(rows[n][2] for n, _ in members)):.3f} mW of it switching")
    leaf_with = collections.Counter(v[1] for _, v in behind)
    lines.append(f"{len(leaf_with)} of {len(leaf_gates)} core leaf gates have buffers behind them, "
                 f"{max(leaf_with.values()) if leaf_with else 0} at most")
    lines.append("the saving is the buffers removed times their power; it is not predicted here")
    literal("Lever 3: clock tree", lines)

    # Lever 4: sizing
    rebuffers = [n for n in comb if n.startswith("rebuffer")]
    rebuffer_power = sum(rows[n][4] for n in rebuffers)
    rebuffer_bound = sum(rows[n][1] + rows[n][3] for n in rebuffers)
    lines = resize_lines + [
        f"repair buffers (rebufferN): {len(rebuffers)} cells, {mw(rebuffer_power):.3f} mW, of which "
        f"{mw(rebuffer_bound):.3f} mW internal and leakage; their wires stay whatever happens",
        "which cells can go back depends on timing after the other levers: not predicted here",
    ]
    literal("Lever 4: sizing recovery", lines)

    # Against the goal
    need_saving = figures["power_mw"] - goal if goal is not None else None
    predicted = mw(memory_saving + pair_saving)
    lines = [f"power_mw {figures['power_mw']:.3f}, goal {goal}, saving needed {need_saving:.3f} mW"
             if goal is not None else "no power_mw goal in the limits",
             f"predicted by levers 1 and 2: {predicted:.3f} mW, power_mw after them "
             f"{figures['power_mw'] - predicted:.3f}"]
    if goal is not None:
        lines.append(f"margin to the goal: {predicted - need_saving:+.3f} mW")
    literal("Against the goal", lines)
    if strays:
        progress(f"{len(strays)} clock-net loads are neither buffers, gates nor clock pins")
    progress("done")


if __name__ == "__main__":
    main()
