#!/usr/bin/env python3
"""Scan shift simulation runner"""

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
MEMORY_MODELS = ["fakeram7_256x256.sv", "fakeram7_64x256.sv", "fakeram_256x64.sv"]
CHAINS = [f"core{index}" for index in range(8)] + ["ring"]


def fail(message):
    print(f"run_scan_shift: {message}")
    print("FAIL scan_shift")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched gate netlist")
    parser.add_argument("--simulator", required=True, help="simulator command, to which -f FILE and plusargs are added")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "sce", "measure", "scan_shift"))
    parser.add_argument("--cycles", type=int, default=0, help="most shift cycles; by default the scan flop count plus 512")
    arguments = parser.parse_args()

    # Count the scan flops, which the chains must hold between them
    try:
        with open(arguments.netlist) as handle:
            netlist = handle.read()
    except OSError as error:
        return fail(f"cannot read the netlist: {error}")
    scan_flops = len(re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s", netlist, re.M))
    if scan_flops == 0:
        return fail(f"no scan flop in {arguments.netlist}")
    cycles = arguments.cycles or scan_flops + 512
    print(f"run_scan_shift: {scan_flops} scan flops in {arguments.netlist}")

    # Build the cell models and the file list
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    cells = os.path.join(work, "cells.v")
    if subprocess.call([sys.executable, os.path.join(HERE, "cell_models.py"), cells]) != 0:
        return fail("cell models not built")
    files = [cells]
    files += [os.path.join(ROOT, "tb", "models", name) for name in MEMORY_MODELS]
    files += [os.path.abspath(arguments.netlist), os.path.join(HERE, "scan_shift_tb.sv")]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Run the simulation, echoing its progress
    command = shlex.split(arguments.simulator) + ["-f", file_list, f"+cycles={cycles}"]
    log_path = os.path.join(work, "scan_shift.log")
    print(f"run_scan_shift: {' '.join(command)}")
    print(f"run_scan_shift: log in {log_path}")
    lines = []
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       cwd=work)
        except OSError as error:
            return fail(f"simulator did not start: {error}")
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("scan_shift:", "FIGURE", "FATAL")):
                print(line, end="")
        status = process.wait()

    # Judge the run
    lengths = {}
    for line in lines:
        match = re.match(r"FIGURE scan_chain_length_(\w+) (\d+)$", line)
        if match:
            lengths[match.group(1)] = int(match.group(2))
    if status != 0 or "PASS scan_shift" not in lines:
        return fail(f"simulation ended with exit {status} and no pass")
    missing = [chain for chain in CHAINS if chain not in lengths]
    if missing:
        return fail(f"no length for chains {', '.join(missing)}")
    total = sum(lengths.values())
    print(f"FIGURE scan_chain_flops {total}")
    if total != scan_flops:
        return fail(f"the chains hold {total} flops, the netlist {scan_flops}")
    print(f"PASS scan_shift ({len(CHAINS)} chains, {total} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
