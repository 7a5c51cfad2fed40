#!/usr/bin/env python3
"""Lockstep comparison of the current RTL against the first cut-loop revision."""
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FIRST_TAG = "cutter-v1"
BUILD = ROOT / "build" / "compare"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def rtl_sources(design):
    return [name for name in design["files"] if name.startswith("rtl/")]


def prefix_modules(texts, prefix):
    names = set()
    for text in texts.values():
        names.update(MODULE.findall(text))
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return {path: pattern.sub(lambda match: prefix + match.group(1), text) for path, text in texts.items()}


def first_revision(files):
    texts = {}
    for name in files:
        shown = subprocess.run(["git", "show", f"{FIRST_TAG}:{name}"], cwd=ROOT, capture_output=True, text=True)
        if shown.returncode != 0:
            sys.exit(f"compare: {name} is missing at tag {FIRST_TAG}: {shown.stderr.strip()}")
        texts[name] = shown.stdout
    return texts


def main():
    design = json.loads((ROOT / "design.json").read_text())
    files = rtl_sources(design)
    others = [name for name in design["files"] if not name.startswith("rtl/")]
    bench = design["bench"]
    if BUILD.exists():
        shutil.rmtree(BUILD)
    (BUILD / "src").mkdir(parents=True)

    # Write both revisions with their module names prefixed
    print(f"compare: current RTL against tag {FIRST_TAG}, {len(files)} files", flush=True)
    current = prefix_modules({name: (ROOT / name).read_text() for name in files}, "current_")
    first = prefix_modules(first_revision(files), "first_")
    sources = []
    for label, texts in (("current", current), ("first", first)):
        for name, text in texts.items():
            path = BUILD / "src" / f"{label}_{Path(name).name}"
            path.write_text(text)
            sources.append(str(path))

    # Build the bench around the lockstep top
    top = ROOT / "tests" / "compare" / "compare_top.sv"
    models = [str(ROOT / name) for name in others]
    bench_files = [str(ROOT / name) for name in bench["files"]]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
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
        if summary is None:
            rows.append((name, "no summary", "-", "-", passed))
        else:
            rows.append((name, summary.group(1), summary.group(2), summary.group(3), passed))
        print(f"compare: {name}: cycles {rows[-1][1]} core mismatches {rows[-1][2]} "
              f"register mismatches {rows[-1][3]} bench {'PASS' if passed else 'FAIL'}", flush=True)

    clean = all(row[2] == "0" and row[3] == "0" for row in rows)
    print(f"compare: {'CLEAN' if clean else 'DIFFERENT'} over {len(rows)} runs")
    return 0 if clean else 1


if __name__ == "__main__":
    sys.exit(main())
