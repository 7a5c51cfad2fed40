#!/usr/bin/env python3
"""Lockstep comparison of the ECO revision against the base RTL with TAIL_BAL clear"""

import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests" / "compare"))

from compare import KIT_CELLS, prefix_modules, rtl_sources  # noqa: E402

ECO_RTL = ROOT / "build" / "eco" / "rtl"
BUILD = ROOT / "build" / "eco" / "compare"
CUTTER = "tso_cutter.sv"
CASES = ROOT / "tests" / "cases"
WRITE_CUT_CFG = re.compile(r"^(wr 000c )([0-9a-f]{8})", re.M)
TAIL_BAL = 0x2


def plant_difference(texts):
    # Set TAIL_BAL at reset in the ECO revision, which every run with a short fragment tail must expose
    name = next(name for name in texts if name.endswith(CUTTER))
    text = texts[name]
    spoiled = text.replace("frag_bal <= 1'b0;", "frag_bal <= 1'b1;", 1)
    if spoiled == text:
        sys.exit("compare_eco: the planted difference found nothing to change")
    texts[name] = spoiled
    return texts


def held_clear(plusargs):
    test = re.search(r"\+test=(\S+)", plusargs).group(1)
    seed = re.search(r"\+seed=(\S+)", plusargs)
    case = f"{test}_{seed.group(1)}" if seed else test
    stim = (CASES / f"{case}.stim").read_text()
    held = WRITE_CUT_CFG.sub(lambda match: f"{match.group(1)}{int(match.group(2), 16) & ~TAIL_BAL:08x}", stim)
    if held == stim:
        return plusargs
    copy = BUILD / "cases"
    copy.mkdir(exist_ok=True)
    (copy / f"{case}.stim").write_text(held)
    shutil.copy(CASES / f"{case}.expect", copy / f"{case}.expect")
    print(f"compare_eco: {case} writes TAIL_BAL, so it runs from a copy with the bit held clear", flush=True)
    return plusargs.replace(f"+test={test}", f"+test=../../build/eco/compare/cases/{test}")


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
    # The ECO revision takes the lockstep top's "current" place and drives the ports, the base RTL the "first".
    eco = {}
    for name in files:
        path = ECO_RTL / Path(name).name
        if not path.exists():
            sys.exit(f"compare_eco: {path} is missing, run make eco-rtl first")
        eco[name] = path.read_text()
    same = eco == {name: (ROOT / name).read_text() for name in files}
    for path in sorted(ECO_RTL.glob("*.sv")):
        if f"rtl/{path.name}" not in files:
            eco[f"rtl/{path.name}"] = path.read_text()
    if same:
        sys.exit("compare_eco: the ECO revision's RTL equals the base RTL, so the patch was not applied")
    print("compare_eco: ECO revision (build/eco/rtl) against the base RTL (rtl/)", flush=True)
    if plant:
        print("compare_eco: planting a difference in the ECO revision", flush=True)
        eco = plant_difference(eco)
    eco = prefix_modules(eco, "current_")
    base = prefix_modules({name: (ROOT / name).read_text() for name in files}, "first_")
    sources = []
    for label, texts in (("eco", eco), ("base", base)):
        for name, text in texts.items():
            path = BUILD / "src" / f"{label}_{Path(name).name}"
            path.write_text(text)
            sources.append(str(path))

    # Build the bench around the lockstep top
    top = ROOT / "tests" / "compare" / "compare_top.sv"
    models = [str(path) for path in sorted((ROOT / "sim" / "models").glob("*.v"))] + [str(KIT_CELLS)]
    models += [str(ROOT / name) for name in others]
    bench_files = [str(ROOT / name) for name in bench["files"]]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-Mdir", str(BUILD / "obj"), "-o", "compare_sim",
               str(top), *sources, *models, *bench_files]
    for folder in design.get("inc") or []:
        command.append(f"-I{ROOT / folder}")
    print("compare_eco: building", flush=True)
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (BUILD / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        sys.exit(f"compare_eco: build failed, see {BUILD / 'build.log'}")

    # Run every base run in lockstep with TAIL_BAL clear
    # A run that writes the bit (plain_sizes reads back the reserved bit) runs from a copy of its case with the
    # bit cleared in every CUT_CFG write. The bench takes the copy's path relative to tests/cases.
    period = design["clocks"][0]["period_ns"]
    rows = []
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        plusargs = held_clear(plusargs)
        args = plusargs.split() + [f"+period_ns={period}"]
        run = subprocess.run([str(BUILD / "obj" / "compare_sim"), *args], cwd=ROOT, capture_output=True,
                             text=True, timeout=900)
        log = run.stdout + run.stderr
        (BUILD / f"{name}.log").write_text(log)
        summary = re.search(r"COMPARE cycles (\d+) core_mismatches (\d+) reg_mismatches (\d+)", log)
        passed = "BENCH PASS" in log and "BENCH FAIL" not in log
        if summary is None:
            rows.append((name, "no summary", "-", "-", passed))
        else:
            rows.append((name, summary.group(1), summary.group(2), summary.group(3), passed))
        print(f"compare_eco: {name}: cycles {rows[-1][1]} core mismatches {rows[-1][2]} "
              f"register mismatches {rows[-1][3]} bench {'PASS' if passed else 'FAIL'}", flush=True)

    clean = all(row[2] == "0" and row[3] == "0" for row in rows)
    print(f"compare_eco: {'CLEAN' if clean else 'DIFFERENT'} over {len(rows)} runs")
    return 0 if clean else 1


if __name__ == "__main__":
    sys.exit(main())
