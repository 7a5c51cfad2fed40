#!/usr/bin/env python3
"""Jobs outside the ranges, one bench run each"""
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from gen_cases import (  # noqa: E402
    DESCRIPTOR_FAULTS, TEMPLATE_FAULTS, descriptor_fault, descriptor_queued, descriptor_setup, start, template_fault,
    template_queued, template_setup,
)

BUILD = ROOT / "build" / "range"
KIT_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
ERROR = re.compile(r"ERROR: (.*)|%Error: .*?([\w.]+:\d+: Assertion failed)")


def cases():
    """Each fault of the two bench phases as a run of its own, named after the fault."""
    made = []
    for number, fault in enumerate(DESCRIPTOR_FAULTS):
        template, length, mss, _ = fault
        made.append((f"range_desc_{number}", f"length {length}, MSS {mss}, template {template}",
                     descriptor_setup, lambda case, fault=fault: descriptor_fault(case, *fault)))
    made.append(("range_desc_queued", "length 40,000 and MSS 16,383, and MSS 32, with jobs queued",
                 descriptor_setup, descriptor_queued))
    for number, fault in enumerate(TEMPLATE_FAULTS):
        text = ", ".join(f"{name} {value}" for name, value in fault.items())
        made.append((f"range_tmpl_{number}", text, template_setup,
                     lambda case, fault=fault: template_fault(case, fault)))
    made.append(("range_tmpl_queued", "MTU 20 with jobs queued", template_setup, template_queued))
    return made


def write_case(name, setup, body, folder):
    case = start(name, 0x5EED0400 + sum(name.encode()))
    setup(case)
    case.enable()
    body(case)
    case.finish()
    case.write_files(folder, quiet=True)


def build(rtl_from, threads):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    if rtl_from:
        (BUILD / "src").mkdir(parents=True, exist_ok=True)
        taken = []
        for path in sources:
            name = path.relative_to(ROOT).as_posix()
            shown = subprocess.run(["git", "show", f"{rtl_from}:{name}"], cwd=ROOT, capture_output=True, text=True)
            if shown.returncode != 0:
                sys.exit(f"FAIL range: no {name} at {rtl_from}: {shown.stderr.strip()}")
            copy = BUILD / "src" / path.name
            copy.write_text(shown.stdout)
            taken.append(copy)
        sources = taken
        print(f"range: RTL taken from {rtl_from}", flush=True)
    models = sorted((ROOT / "sim" / "models").glob("*.v")) + [KIT_CELLS]
    bench = [ROOT / name for name in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", design["bench"]["top"], "-Mdir", str(BUILD / "obj"), "-o", "range_sim",
               *map(str, sources), *map(str, models), *map(str, bench)]
    print("range: building the bench", flush=True)
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (BUILD / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        sys.exit(f"FAIL range: build failed, see {BUILD / 'build.log'}")


def run(name, folder, period):
    sim = subprocess.run([str(BUILD / "obj" / "range_sim"), f"+test={name}", f"+cases={folder}",
                          f"+period_ns={period}"], cwd=ROOT, capture_output=True, text=True, timeout=600)
    log = sim.stdout + sim.stderr
    (BUILD / f"{name}.log").write_text(log)
    passed = "BENCH PASS" in log and "BENCH FAIL" not in log
    error = ERROR.search(log)
    return passed, (error.group(1) or error.group(2)) if error else ("" if passed else "no BENCH PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-from", help="take the RTL from this revision instead of the work tree")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    folder = BUILD / "cases"
    folder.mkdir(parents=True, exist_ok=True)
    made = cases()
    for name, _, setup, body in made:
        write_case(name, setup, body, folder)
    build(args.rtl_from, args.threads)
    period = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda item: run(item[0], folder, period), made))
    failed = 0
    for (name, text, _, _), (passed, error) in zip(made, results):
        print(f"range: {name} ({text}): {'PASS' if passed else 'FAIL, ' + error}", flush=True)
        failed += not passed
    print(f"range: {len(made) - failed} of {len(made)} runs pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
