#!/usr/bin/env python3
"""Lockstep comparison of the current RTL against the first cut-loop revision."""
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FIRST_TAG = "cutter-v2"
# The tag's commit, for a clone that was made without tags
FIRST_COMMIT = "329dca3c587077852b8a08b50ee0dd9e37942c81"
CUTTER = "rtl/tso_cutter.sv"
BUILD = ROOT / "build" / "compare"
KIT_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
ASSERTION = re.compile(r"\[([^\]]*)\] %Error: (\S+:\d+): Assertion failed in \S+: 'assert' failed")


def rtl_sources(design):
    return [name for name in design["files"] if name.startswith("rtl/")]


def prefix_modules(texts, prefix):
    names = set()
    for text in texts.values():
        names.update(MODULE.findall(text))
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return {path: pattern.sub(lambda match: prefix + match.group(1), text) for path, text in texts.items()}


def first_revision(files):
    # Take the cut loop from the tag and every other unit as it is now
    texts = {name: (ROOT / name).read_text() for name in files}
    shown = subprocess.run(["git", "show", f"{FIRST_TAG}:{CUTTER}"], cwd=ROOT, capture_output=True, text=True)
    if shown.returncode != 0:
        print(f"compare: no tag {FIRST_TAG} here, reading its commit {FIRST_COMMIT[:12]}", flush=True)
        shown = subprocess.run(["git", "show", f"{FIRST_COMMIT}:{CUTTER}"], cwd=ROOT, capture_output=True, text=True)
    if shown.returncode != 0:
        sys.exit(f"compare: {CUTTER} is missing at tag {FIRST_TAG}: {shown.stderr.strip()}")
    texts[CUTTER] = shown.stdout
    return texts


def plant_difference(texts):
    # Clear the first revision's FRAG_EN at reset, which every fragmenting run must expose
    text = texts[CUTTER]
    spoiled = text.replace("frag_en <= 1'b1;", "frag_en <= 1'b0;", 1)
    if spoiled == text:
        sys.exit("compare: the planted difference found nothing to change")
    texts[CUTTER] = spoiled
    return texts


def main():
    plant = "--plant" in sys.argv[1:]
    design = json.loads((ROOT / "design.json").read_text())
    files = rtl_sources(design)
    others = [name for name in design["files"] if not name.startswith("rtl/")]
    bench = design["bench"]
    if BUILD.exists():
        shutil.rmtree(BUILD)
    (BUILD / "src").mkdir(parents=True)

    # Write both revisions with their module names prefixed
    print(f"compare: current RTL against {CUTTER} of tag {FIRST_TAG}", flush=True)
    current = prefix_modules({name: (ROOT / name).read_text() for name in files}, "current_")
    first = first_revision(files)
    if plant:
        print("compare: planting a difference in the first revision", flush=True)
        first = plant_difference(first)
    first = prefix_modules(first, "first_")
    sources = []
    for label, texts in (("current", current), ("first", first)):
        for name, text in texts.items():
            path = BUILD / "src" / f"{label}_{Path(name).name}"
            path.write_text(text)
            sources.append(str(path))

    # Build the bench around the lockstep top, with the RTL's assertions evaluated in every cycle
    top = ROOT / "tests" / "compare" / "compare_top.sv"
    # Simulate the macros by the project's models and the clock gate by the kit's cell model
    models = [str(path) for path in sorted((ROOT / "sim" / "models").glob("*.v"))] + [str(KIT_CELLS)]
    models += [str(ROOT / name) for name in others]
    bench_files = [str(ROOT / name) for name in bench["files"]]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-Mdir", str(BUILD / "obj"), "-o", "compare_sim",
               str(top), *sources, *models, *bench_files]
    for folder in design.get("inc") or []:
        command.append(f"-I{ROOT / folder}")
    print("compare: building", flush=True)
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (BUILD / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        sys.exit(f"compare: build failed, see {BUILD / 'build.log'}")

    # Run every bench run in lockstep
    period = design["clocks"][0]["period_ns"]
    rows = []
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        args = plusargs.split() + [f"+period_ns={period}"]
        run = subprocess.run([str(BUILD / "obj" / "compare_sim"), *args], cwd=ROOT, capture_output=True,
                             text=True, timeout=600)
        log = run.stdout + run.stderr
        (BUILD / f"{name}.log").write_text(log)
        summary = re.search(r"COMPARE cycles (\d+) core_mismatches (\d+) reg_mismatches (\d+)", log)
        passed = "BENCH PASS" in log and "BENCH FAIL" not in log
        fired = ASSERTION.findall(log)
        if summary is None:
            rows.append((name, "no summary", "-", "-", passed, fired))
        else:
            rows.append((name, summary.group(1), summary.group(2), summary.group(3), passed, fired))
        print(f"compare: {name}: cycles {rows[-1][1]} core mismatches {rows[-1][2]} "
              f"register mismatches {rows[-1][3]} assertions failed {len(fired)} "
              f"bench {'PASS' if passed else 'FAIL'}", flush=True)
        for time, where in fired:
            print(f"compare: {name}: assertion {where} failed at {time}", flush=True)

    clean = all(row[2] == "0" and row[3] == "0" and not row[5] for row in rows)
    print(f"compare: {'CLEAN' if clean else 'DIFFERENT'} over {len(rows)} runs")
    return 0 if clean else 1


if __name__ == "__main__":
    sys.exit(main())
