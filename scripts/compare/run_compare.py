#!/usr/bin/env python3
"""Release 1.2 comparison runner"""

import argparse
import concurrent.futures
import filecmp
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
NAME = "compare_1_2"
RELEASE_COMMIT = "8776276"
RELEASE_PREFIX = "release_1_2_"
RELEASE_DIR = os.path.join(ROOT, "verif", "release_1_2")
# Later changes that the ports show, carried into the reference (copy_rtl.py)
CARRY = ["core_reset_wait"]
CURRENT_PREFIX = "current_"
TOP = os.path.join(ROOT, "verif", "sce_compare.sv")
MODELS = ["ICGx1_ASAP7_75t_R.sv", "fakeram7_256x256.sv", "fakeram7_64x256.sv", "fakeram_256x64.sv"]
SHOWN = ("COMPARE", "BENCH", "FIGURE", "FATAL", "ERROR")

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(f"{NAME}: {text}", flush=True)


def copy_rtl(arguments):
    command = [sys.executable, os.path.join(HERE, "copy_rtl.py")] + arguments
    result = subprocess.run(command, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        say(line)
    return result.returncode == 0


def ports(path, prefix=""):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^module\s+" + re.escape(prefix) + r"sce\b.*?\);", text, re.M | re.S)
    if not header:
        return None
    body = re.sub(r"/\*.*?\*/|//[^\n]*", "", header.group(0), flags=re.S)
    found = re.findall(r"\b(input|output|inout)\s+logic\s*((?:\[[^\]]*\]\s*)*)(\w+)", body)
    return [(direction, re.sub(r"\s+", "", width), port) for direction, width, port in found]


def runs_of_bench(period_ns, zero_start):
    with open(os.path.join(ROOT, "design.json")) as handle:
        bench = json.load(handle)["bench"]
    runs = []
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        values = dict(word[1:].split("=", 1) for word in words if word.startswith("+") and "=" in word)
        name = values.get("test", "workload")
        if "case" in values:
            name += "_" + os.path.splitext(os.path.basename(values["case"]))[0]
        # Put the period first, since the bench takes the first match of a plusarg
        plusargs = [f"+period_ns={period_ns}"] + words
        runs.append({"name": name, "plusargs": plusargs, "options": []})
        if zero_start and values.get("test") == "reset_both":
            runs.append({"name": name + "_zero", "plusargs": plusargs, "options": shlex.split(zero_start)})
    return runs


def stop(process):
    try:
        os.killpg(process.pid, 9)
    except ProcessLookupError:
        pass


def run_one(run, simulator, file_list, work, timeout):
    folder = os.path.join(work, "runs", run["name"])
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "sim.log")
    command = shlex.split(simulator) + run["options"] + ["-f", file_list] + run["plusargs"]
    with open(os.path.join(folder, "command.txt"), "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
    say(f"{run['name']}: started, log in {log_path}")
    start = time.monotonic()
    lines = []
    reason = ""

    # Run from the root, where the bench opens its case files
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       cwd=ROOT, start_new_session=True)
        except OSError as error:
            return run | {"passed": False, "seconds": 0.0, "reason": f"simulator did not start: {error}"}
        timer = threading.Timer(timeout, stop, [process])
        timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(SHOWN):
                say(f"{run['name']}: {line.rstrip()}")
        status = process.wait()
        timer.cancel()
    seconds = time.monotonic() - start

    # Judge the run: the bench must pass and the comparison must have run to the end
    failure = next((line for line in lines if line.startswith("COMPARE FAIL")), None)
    bench = [line for line in lines if line.startswith("BENCH ")]
    if status < 0:
        reason = f"stopped after {timeout} s"
    elif failure:
        reason = failure
    elif status != 0:
        last = next((line.strip() for line in reversed(lines) if line.strip()), "no output")
        reason = f"simulator exit {status}, last line: {last}"
    elif not bench or bench[-1] != "BENCH PASS":
        reason = bench[-1] if bench else "no bench verdict"
    elif not any(line.startswith("COMPARE PASS") for line in lines):
        reason = "no comparison summary"
    return run | {"passed": not reason, "seconds": seconds, "reason": reason}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="simulator command, to which -f FILE and plusargs are added")
    parser.add_argument("--zero-start", default="", help="simulator options that start every register at zero; "
                        "when given, reset_both also runs from that start")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", NAME))
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--period-ns", default="0.678", help="clk_core period of every run")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds before a run is stopped and failed")
    parser.add_argument("--plant", help="fault to plant in the copy of the current RTL")
    parser.add_argument("--only", help="comma-separated runs to take, all by default")
    parser.add_argument("--carry", default=",".join(CARRY),
                        help="comma-separated later changes carried into the reference; empty for release 1.2 alone")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    started = time.monotonic()
    problems = []

    # Check the committed release copy against a fresh one from git
    say(f"release 1.2 copy {os.path.relpath(RELEASE_DIR, ROOT)} against commit {RELEASE_COMMIT}")
    with tempfile.TemporaryDirectory(dir=work) as fresh:
        if not copy_rtl(["--commit", RELEASE_COMMIT, "--prefix", RELEASE_PREFIX, "--out", fresh]):
            problems.append(f"release 1.2 RTL not read from commit {RELEASE_COMMIT}")
        else:
            names = sorted(name for name in os.listdir(fresh) if name.endswith(".sv"))
            committed = sorted(name for name in os.listdir(RELEASE_DIR) if name.endswith(".sv")) \
                if os.path.isdir(RELEASE_DIR) else []
            _, mismatch, errors = filecmp.cmpfiles(fresh, RELEASE_DIR, names, shallow=False)
            if names != committed or mismatch or errors:
                problems.append("the release 1.2 copy is not what scripts/compare/copy_rtl.py gives; rewrite it with "
                                f"python3 scripts/compare/copy_rtl.py --commit {RELEASE_COMMIT} "
                                f"--prefix {RELEASE_PREFIX} --out verif/release_1_2")

    # Write the reference: release 1.2 with the carried changes
    carry = [name for name in arguments.carry.split(",") if name]
    reference_dir = RELEASE_DIR
    if carry and not problems:
        reference_dir = os.path.join(work, "reference")
        options = [word for name in carry for word in ("--carry", name)]
        if not copy_rtl(["--commit", RELEASE_COMMIT, "--prefix", RELEASE_PREFIX, "--out", reference_dir] + options):
            problems.append("reference not written")
    say(f"reference: release 1.2 with {'carried ' + ', '.join(carry) if carry else 'no carried change'}")

    # Copy the current RTL, with the planted fault if one is asked for
    current_dir = os.path.join(work, "current")
    plant = ["--plant", arguments.plant] if arguments.plant else []
    if not copy_rtl(["--prefix", CURRENT_PREFIX, "--out", current_dir] + plant):
        problems.append("current RTL not copied")

    # Check that all three tops have the same ports
    if not problems:
        top_ports = ports(TOP)
        for label, found in (("rtl/sce.sv", ports(os.path.join(ROOT, "rtl", "sce.sv"))),
                             ("release 1.2", ports(os.path.join(RELEASE_DIR, "sce.sv"), RELEASE_PREFIX))):
            if not found or found != top_ports:
                problems.append(f"ports of {label} differ from those of verif/sce_compare.sv")
        if top_ports:
            outputs = [port for direction, _, port in top_ports if direction == "output"]
            say(f"{len(top_ports)} ports, outputs compared: {', '.join(outputs)}")

    for problem in problems:
        say(problem)
    if problems:
        say("0 passed, 1 failed")
        print(f"FAIL {NAME}")
        return 1

    # List the files: memory and clock-gate models serve both copies
    files = [os.path.join(ROOT, "tb", "models", model) for model in MODELS]
    files += [os.path.join(reference_dir, name) for name in sorted(os.listdir(reference_dir)) if name.endswith(".sv")]
    files += [os.path.join(current_dir, name) for name in sorted(os.listdir(current_dir)) if name.endswith(".sv")]
    files += [TOP, os.path.join(ROOT, "tb", "sce_tb_pkg.sv"), os.path.join(ROOT, "tb", "sce_tb.sv")]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    say(f"{len(files)} files listed in {file_list}")

    # Pick the runs
    runs = runs_of_bench(arguments.period_ns, arguments.zero_start)
    if arguments.only:
        wanted = arguments.only.split(",")
        unknown = sorted(set(wanted) - {run["name"] for run in runs})
        if unknown:
            say(f"no such run: {', '.join(unknown)}")
            print(f"FAIL {NAME}")
            return 1
        runs = [run for run in runs if run["name"] in wanted]
    say(f"{len(runs)} runs, {arguments.jobs} side by side: {', '.join(run['name'] for run in runs)}")

    # Run them side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_one, run, arguments.simulator, file_list, work, arguments.timeout) for run in runs]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            say(f"{result['name']}: {'passed' if result['passed'] else 'failed'} in {result['seconds']:.1f} s")
        results = [future.result() for future in futures]

    # Give one line a run and the verdict
    passed = sum(result["passed"] for result in results)
    for result in results:
        verdict = "PASS" if result["passed"] else "FAIL"
        reason = f": {result['reason']}" if result["reason"] else ""
        print(f"{verdict} {NAME} {result['name']} ({result['seconds']:.1f} s){reason}")
    say(f"{len(results)} runs in {time.monotonic() - started:.1f} s")
    print(f"{NAME}: {passed} passed, {len(results) - passed} failed")
    print(f"{'PASS' if passed == len(results) else 'FAIL'} {NAME}")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
