#!/usr/bin/env python3
"""Template rewritten before OUT_JOB_COUNT allows it"""
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = "template_reuse_early"
BUILD = ROOT / "build" / "reuse"
KIT_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def held_job():
    # The job that the case waits for before the early rewrite is the one whose header must change
    stim = (ROOT / "tests" / "cases" / f"{CASE}.stim").read_text()
    found = re.search(r"^wait_done (\d+)$", stim, re.M)
    if found is None:
        sys.exit(f"reuse-fails: no wait_done line in tests/cases/{CASE}.stim")
    return int(found.group(1))


def main():
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    job = held_job()
    BUILD.mkdir(parents=True, exist_ok=True)

    # Build the bench on the RTL, with the project's SRAM models and the kit's clock gate cell
    models = [str(path) for path in sorted((ROOT / "sim" / "models").glob("*.v"))] + [str(KIT_CELLS)]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-Mdir", str(BUILD / "obj"), "-o", "reuse_sim",
               *[str(ROOT / name) for name in design["files"]], *models,
               *[str(ROOT / name) for name in bench["files"]]]
    print(f"reuse-fails: building the bench in {BUILD}", flush=True)
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (BUILD / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        sys.exit(f"reuse-fails: build failed, see {BUILD / 'build.log'}")

    # Run the case, which rewrites template 3 once job D's payload has arrived
    period = design["clocks"][0]["period_ns"]
    print(f"reuse-fails: running {CASE}, in which job {job} must leave with the rewritten header", flush=True)
    run = subprocess.run([str(BUILD / "obj" / "reuse_sim"), f"+test={CASE}", f"+period_ns={period}"], cwd=ROOT,
                         capture_output=True, text=True, timeout=600)
    log = run.stdout + run.stderr
    (BUILD / f"{CASE}.log").write_text(log)
    for line in log.splitlines():
        if "ERROR" in line or line.startswith("BENCH"):
            print(f"reuse-fails: {line}")
    if "BENCH PASS" in log:
        print("reuse-fails: the bench passed a template rewritten too early")
        return 1
    if not re.search(rf"ERROR: MAC beat mismatch in job {job} packet 0 beat 0 ", log):
        print(f"reuse-fails: the bench did not fail on job {job}'s header, see {BUILD / (CASE + '.log')}")
        return 1
    print(f"reuse-fails: job {job} took the rewritten template, and the bench refused it, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
