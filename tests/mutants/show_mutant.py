#!/usr/bin/env python3
"""Run one bench run with the RTL and a mutant of it in lockstep, and name the first output that differs."""
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "compare"))
import compare  # noqa: E402

BUILD = ROOT / "build" / "mutant_ports"

# Mutants that reach an output port, each with the bench run that shows it
MUTANTS = {
    "cutter_header": {
        "file": "rtl/tso_cutter.sv",
        "line": "  assign some_pay    = (src_hdr < 7'd64) && (src_pay != 14'd0);",
        "mutant": "  assign some_pay    = 1'b1 && (src_pay != 14'd0);",
        "run": "+test=backpressure +seed=2",
        "port": "dma_cpl_ready",
    },
}

# The core outputs as the lockstep top concatenates them, most significant first
CORE_FIELDS = [("scan_out", 16), ("dma_desc_ready", 1), ("dma_rd_valid", 1), ("dma_rd_addr", 64),
               ("dma_rd_len", 13), ("dma_cpl_ready", 1), ("dma_done_valid", 1), ("dma_done_error", 1),
               ("mac_tvalid", 1), ("mac_tdata", 512), ("mac_tkeep", 64), ("mac_tlast", 1), ("mac_tuser", 1)]


def split_fields(value):
    fields = {}
    shift = 0
    for name, width in reversed(CORE_FIELDS):
        fields[name] = (value >> shift) & ((1 << width) - 1)
        shift += width
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--unchanged", action="store_true", help="run the RTL against itself instead")
    arguments = parser.parse_args()
    mutant = MUTANTS[arguments.mutant]
    label = arguments.mutant + ("_unchanged" if arguments.unchanged else "")
    work = BUILD / label
    if work.exists():
        shutil.rmtree(work)
    (work / "src").mkdir(parents=True)

    # Write the RTL and the mutated copy with their module names prefixed
    design = json.loads((ROOT / "design.json").read_text())
    files = compare.rtl_sources(design)
    others = [name for name in design["files"] if not name.startswith("rtl/")]
    texts = {name: (ROOT / name).read_text() for name in files}
    changed = dict(texts)
    if texts[mutant["file"]].count(mutant["line"] + "\n") != 1:
        sys.exit(f"show: the mutated line is not found exactly once in {mutant['file']}")
    if not arguments.unchanged:
        changed[mutant["file"]] = texts[mutant["file"]].replace(mutant["line"] + "\n", mutant["mutant"] + "\n")
    change = "unchanged" if arguments.unchanged else f"'{mutant['line'].strip()}' changed to '{mutant['mutant'].strip()}'"
    print(f"show {label}: {mutant['file']} {change}", flush=True)
    sources = []
    for prefix, copy in (("current_", texts), ("first_", changed)):
        for name, text in compare.prefix_modules(copy, prefix).items():
            path = work / "src" / f"{prefix}{Path(name).name}"
            path.write_text(text)
            sources.append(str(path))

    # Build the bench around the lockstep top, with the mutant in the place of the first cut-loop revision
    models = [str(path) for path in sorted((ROOT / "sim" / "models").glob("*.v"))] + [str(compare.KIT_CELLS)]
    models += [str(ROOT / name) for name in others]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", design["bench"]["top"], "-Mdir", str(work / "obj"), "-o", "lockstep",
               str(ROOT / "tests" / "compare" / "compare_top.sv"), *sources, *models,
               *[str(ROOT / name) for name in design["bench"]["files"]]]
    print(f"show {label}: building", flush=True)
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        sys.exit(f"show: build failed, see {work / 'build.log'}")

    # Run the bench run until the first core output differs
    period = design["clocks"][0]["period_ns"]
    print(f"show {label}: running {mutant['run']}", flush=True)
    run = subprocess.run([str(work / "obj" / "lockstep"), *mutant["run"].split(), f"+period_ns={period}"],
                         cwd=ROOT, capture_output=True, text=True, timeout=900)
    log = run.stdout + run.stderr
    (work / "run.log").write_text(log)
    first = re.search(r"COMPARE core outputs differ at ([\d.]+ \w+): current ([0-9a-f]+) first ([0-9a-f]+)", log)
    summary = re.search(r"COMPARE cycles (\d+) core_mismatches (\d+) reg_mismatches (\d+)", log)
    if first is None:
        if summary is None or "BENCH PASS" not in log:
            sys.exit(f"show {label}: the run ended without a comparison, see {work / 'run.log'}")
        print(f"show {label}: no core output differs in {summary.group(1)} cycles", flush=True)
        return 1
    rtl = split_fields(int(first.group(2), 16))
    other = split_fields(int(first.group(3), 16))
    differing = [name for name, _ in CORE_FIELDS if rtl[name] != other[name]]
    for name in differing:
        shown = f"{rtl[name]:x} in the RTL, {other[name]:x} in the mutant" if rtl[name] < 1 << 64 else "values differ"
        print(f"show {label}: at {first.group(1)} {name} differs: {shown}", flush=True)
    if mutant["port"] not in differing:
        print(f"show {label}: FAIL, {mutant['port']} is not among the first differences", flush=True)
        return 1
    print(f"show {label}: PASS, the mutant reaches {mutant['port']}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
