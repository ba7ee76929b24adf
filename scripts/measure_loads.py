#!/usr/bin/env python3
"""Loads per datapath register"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

STAGE = re.compile(r"_s\d+(\[\d+\])*(\$\w+)?$")
SYNCHRONIZER = re.compile(r"\.sync_s\d+(\$\w+)?$")
BROADCAST = re.compile(r"(u_aligner\.fraction_s1|u_motion\.weight_s4|u_compound\.bank_write_data_s10"
                       r"|u_compound\.bank_address_s10)\[")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")


def read_lef_pins(paths):
    directions = {}
    master = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return int(match.group(1)), match.group(2)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    count, body = section(text, "COMPONENTS")
    masters = {unescape(name): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M)}
    if len(masters) != count:
        raise ValueError(f"COMPONENTS declares {count}, {len(masters)} read")

    count, body = section(text, "NETS")
    nets = {}
    for item in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
        name = item.split()[0]
        head = re.split(r"\s\+\s", " " + item[len(name):], maxsplit=1)[0]
        connections = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[unescape(name)] = connections
    if len(nets) != count:
        raise ValueError(f"NETS declares {count}, {len(nets)} read")
    return masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    parser.add_argument("--max-loads", type=int, default=24)
    arguments = parser.parse_args()

    print(f"measure_loads: reading {arguments.def_file}")
    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*.lef")))
    lefs += sorted(glob.glob(os.path.join(arguments.platform, "lef", "fakeram*.lef")))
    try:
        directions = read_lef_pins(lefs)
        masters, nets = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"measure_loads: cannot read the design: {error}")
        print("FAIL datapath_max_loads")
        return 1
    missing = sorted({master for master in masters.values() if master not in directions})
    if missing:
        print(f"measure_loads: no LEF for {', '.join(missing[:5])}")
        print("FAIL datapath_max_loads")
        return 1

    # Index each net by its driver and sinks
    output_net = {}
    sinks = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                sinks[net].append((instance, pin))
                continue
            if directions[masters[instance]].get(pin) == "OUTPUT":
                output_net[(instance, pin)] = net
            else:
                sinks[net].append((instance, pin))

    # Follow buffers and inverters down to the real loads
    def real_loads(net, seen):
        loads = []
        for instance, pin in sinks[net]:
            if instance != "PIN" and REPEATER.match(masters[instance]):
                following = output_net.get((instance, "Y"))
                if following and following not in seen:
                    seen.add(following)
                    loads += real_loads(following, seen)
            else:
                loads.append((instance, pin))
        return loads

    registers = sorted(name for name, master in masters.items()
                       if REGISTER.match(master) and not SYNCHRONIZER.search(name)
                       and (STAGE.search(name) or BROADCAST.match(name)))
    if not registers:
        print("measure_loads: no datapath register found")
        print("FAIL datapath_max_loads")
        return 1
    print(f"measure_loads: {len(registers)} datapath registers")

    counts = {}
    for register in registers:
        outputs = [pin for pin, direction in directions[masters[register]].items() if direction == "OUTPUT"]
        loads = []
        for pin in outputs:
            net = output_net.get((register, pin))
            if net:
                loads += real_loads(net, {net})
        counts[register] = len(loads)

    offenders = sorted(((count, name) for name, count in counts.items() if count > arguments.max_loads), reverse=True)
    worst = max(counts.values())
    print(f"measure_loads: histogram of loads")
    for low, high in ((0, 4), (5, 8), (9, 16), (17, 24), (25, 48), (49, 10 ** 6)):
        number = sum(1 for count in counts.values() if low <= count <= high)
        label = f"{low}+" if high == 10 ** 6 else f"{low}-{high}"
        print(f"  {label:>6s} {number:6d}")
    for count, name in offenders:
        print(f"  over: {name} {count}")
    print(f"FIGURE datapath_max_loads {worst}")
    print(f"FIGURE datapath_load_offenders {len(offenders)}")
    verdict = "PASS" if not offenders else "FAIL"
    print(f"{verdict} datapath_max_loads {worst} (limit {arguments.max_loads}, {len(offenders)} over)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
