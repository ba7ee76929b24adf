#!/usr/bin/env python3
"""Stage figures of the layout flow, appended to a status file."""

import argparse
import glob
import json
import os
import re
import sys
import time


def read_metrics(logs, stage):
    path = os.path.join(logs, f"{stage}.json")
    if not os.path.exists(path):
        sys.exit(f"stage_status: {path} not found")
    with open(path) as handle:
        return json.load(handle)


def pick(metrics, *suffixes):
    for suffix in suffixes:
        for key, value in metrics.items():
            if key.endswith(suffix):
                return value
    return None


def overflow(logs, stage):
    """Tracks over the adjusted capacity at the end of the global route stage."""
    reports = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(logs)))),
                           "reports", *logs.rstrip("/").split("/")[-3:])
    if not stage.startswith("5_1"):
        return None
    log = os.path.join(logs, f"{stage}.log")
    if not os.path.exists(log):
        return None

    # Read the last congestion report of this run of the stage
    # The router writes a report only where a route ends over capacity, and
    # reports of an earlier run stay in the folder, so one older than the
    # stage's start is stale.
    start = os.path.getmtime(log) - elapsed(logs, stage) - 1.0
    names = ["congestion_post_recover_power.rpt", "congestion_post_repair_timing.rpt",
             "congestion_post_repair_design.rpt", "congestion.rpt"]
    found = [os.path.join(reports, name) for name in names
             if os.path.exists(os.path.join(reports, name))
             and os.path.getmtime(os.path.join(reports, name)) >= start]
    if found:
        with open(found[0], errors="replace") as handle:
            return sum(int(value) for value in re.findall(r"congestion:(\d+)", handle.read()))

    # Without a report, the route's own final table must read no overflow
    with open(log, errors="replace") as handle:
        totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)",
                            handle.read(), re.M)
    if not totals:
        return None
    return int(totals[-1][2])


def elapsed(logs, stage):
    total = 0
    for log in glob.glob(os.path.join(logs, f"{stage}.log")):
        with open(log, errors="replace") as handle:
            for line in handle:
                match = re.search(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)", line)
                if match:
                    hours, minutes, seconds = match.groups()
                    total += int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--status")
    parser.add_argument("--gate", action="store_true",
                        help="fail unless overflow is within the limit and WNS is above the floor")
    parser.add_argument("--wns-floor", type=float, default=-100.0)
    parser.add_argument("--overflow-limit", type=int, default=0)
    args = parser.parse_args()

    metrics = read_metrics(args.logs, args.stage)
    figures = {
        "wns": pick(metrics, "timing__setup__ws"),
        "tns": pick(metrics, "timing__setup__tns"),
        "hold": pick(metrics, "timing__hold__ws"),
        "overflow": overflow(args.logs, args.stage),
        "drc": pick(metrics, "route__drc_errors"),
        "area": pick(metrics, "design__instance__area__stdcell"),
        "cells": pick(metrics, "design__instance__count__stdcell"),
    }

    if args.gate:
        problems = []
        if figures["overflow"] is None or figures["wns"] is None:
            problems.append("overflow or WNS missing from the metrics")
        else:
            if figures["overflow"] > args.overflow_limit:
                problems.append(f"global route overflow {figures['overflow']}")
            if figures["wns"] < args.wns_floor:
                problems.append(f"WNS {figures['wns']:.1f} ps is below the floor {args.wns_floor:.0f} ps")
        if problems:
            print("stage_status: detailed route not started: " + ", ".join(problems))
            sys.exit(1)
        print(f"stage_status: {args.stage} clears the route gate")
        return

    def show(value, form):
        return "n/a" if value is None else form.format(value)

    line = (f"{time.strftime('%H:%M:%S')} {args.stage:10s}"
            f" wns {show(figures['wns'], '{:.1f}')} ps"
            f" tns {show(figures['tns'], '{:.0f}')} ps"
            f" hold {show(figures['hold'], '{:.1f}')} ps"
            f" overflow {show(figures['overflow'], '{}')}"
            f" drc {show(figures['drc'], '{}')}"
            f" cells {show(figures['cells'], '{}')}"
            f" area {show(figures['area'], '{:.0f}')} um2"
            f" stage time {elapsed(args.logs, args.stage):.0f} s")
    print("stage_status: " + line)
    if args.status:
        with open(args.status, "a") as handle:
            handle.write(line + "\n")


if __name__ == "__main__":
    main()
