#!/usr/bin/env python3
"""Every bench run with HDR_CONTEXTS set to another accepted value"""
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KNOWN = Path(__file__).resolve().parent / "known_misses.txt"
KIT_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
ERROR = re.compile(r"^\[[^\]]*\] (?:ERROR: (.*)|%Error: (.*))$", re.M)


def known_misses():
    misses = {}
    for line in KNOWN.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            run, _, message = line.partition(": ")
            misses[run] = message
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--contexts", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=4, help="runs simulated at once")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    build = ROOT / "build" / f"contexts{args.contexts}"
    build.mkdir(parents=True, exist_ok=True)
    # Copy the top with the contexts as its default, since the bench sets no parameter of the design
    top = ROOT / f"rtl/{design['top']}.sv"
    text = top.read_text()
    default = "parameter int HDR_CONTEXTS = 2"
    if text.count(default) != 1:
        print(f"FAIL contexts: '{default}' is not found once in {top.relative_to(ROOT)}")
        return 2
    copy = build / "src" / top.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(default, f"parameter int HDR_CONTEXTS = {args.contexts}"))
    sources = [copy if ROOT / name == top else ROOT / name for name in design["files"]]
    models = sorted((ROOT / "sim" / "models").glob("*.v")) + [KIT_CELLS]
    bench = [ROOT / name for name in design["bench"]["files"]]

    # Build the bench
    print(f"contexts: building the bench with HDR_CONTEXTS = {args.contexts}", flush=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", design["bench"]["top"], "-Mdir", str(build / "obj"), "-o", "sim",
               *map(str, sources), *map(str, models), *map(str, bench)]
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (build / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        print(f"FAIL contexts: build failed, see {build / 'build.log'}")
        return 2

    # Run each bench run and keep its first error
    period = design["clocks"][0]["period_ns"]

    def run(plusargs):
        name = re.sub(r"\W+", "_", plusargs).strip("_")
        started = time.time()
        sim = subprocess.run([str(build / "obj" / "sim"), *plusargs.split(), f"+cases={ROOT / 'tests' / 'cases'}",
                              f"+period_ns={period}"], cwd=ROOT, capture_output=True, text=True, timeout=1800)
        log = sim.stdout + sim.stderr
        (build / f"{name}.log").write_text(log)
        errors = [first or second for first, second in ERROR.findall(log)]
        passed = "BENCH PASS" in log and "BENCH FAIL" not in log and not errors
        return plusargs, passed, errors[0] if errors else "no BENCH PASS line", time.time() - started

    misses = known_misses()
    status = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for plusargs, passed, error, seconds in pool.map(run, design["bench"]["plusargs"]):
            listed = misses.pop(plusargs, None)
            if passed and listed is None:
                print(f"contexts: {plusargs}: BENCH PASS ({seconds:.0f} s)", flush=True)
            elif passed:
                print(f"FAIL contexts: {plusargs} passes, but is listed as failing with: {listed}")
                status = 1
            elif listed == error:
                print(f"contexts: {plusargs}: fails as listed: {error} ({seconds:.0f} s)", flush=True)
            else:
                print(f"FAIL contexts: {plusargs}: {error}" + (f" (listed: {listed})" if listed else ""))
                status = 1
    for plusargs in misses:
        print(f"FAIL contexts: {plusargs} is listed but is not a bench run")
        status = 1
    if status == 0:
        print(f"PASS contexts: every bench run with HDR_CONTEXTS = {args.contexts} passes or fails as listed")
    return status


if __name__ == "__main__":
    sys.exit(main())
