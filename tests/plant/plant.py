#!/usr/bin/env python3
"""Planted faults that the bench's input rules and the RTL's assertions must catch."""
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KNOWN = ROOT / "tests/plant/known_misses.txt"
BUILD = ROOT / "build" / "plant"
KIT_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
ASSERTION = re.compile(r"\[([^\]]*)\] %Error: (\S+):(\d+): Assertion failed in (\S+): 'assert' failed")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$", re.M)
SELECT = "tso_plant::selected == {}"

# Each fault replaces one line of a copy of the RTL and is live only in the run that selects it, so that one build
# serves every case. The copy keeps every line where it was, so that an assertion fires at its own line.
# Slow input stages: (name, file, line as committed, planted line, run, figure that must fall below 100)
SLOW = [
    ("writer-half-rate", "rtl/tso_payload_writer.sv",
     "  assign beat_take = head_valid & plan_valid & slot_free[head_bank] & room_in_queue;",
     "  logic plant_half; always_ff @(posedge clk) plant_half <= ~plant_half & ~rst; "
     "assign beat_take = head_valid & plan_valid & slot_free[head_bank] & room_in_queue & (plant_half | !({}));",
     "+test=workload", "cpl_accept_pct"),
    ("reads-half-rate", "rtl/tso_read_req.sv",
     "  assign push = rq_valid & slice_ready;",
     "  logic plant_half; always_ff @(posedge clk) plant_half <= ~plant_half & ~rst; "
     "assign push = rq_valid & slice_ready & (plant_half | !({}));",
     "+test=workload", "read_issue_pct"),
]

# Return "file:line" of the one assertion in a file whose text holds the key
def assertion_at(path, key):
    lines = (ROOT / path).read_text().splitlines()
    found = [number for number, line in enumerate(lines, 1) if line.lstrip().startswith("assert (") and key in line]
    if len(found) != 1:
        sys.exit(f"plant: {len(found)} assertions in {path} hold '{key}', not one")
    return f"{path}:{found[0]}"


# Assertions: (name, file and line of the assertion, file of the fault, line as committed, planted line, run)
# Each assertion is found by its text, so that edits elsewhere in the file do not move the target.
HEADER = "rtl/tso_header_builder.sv"
WRITER = "rtl/tso_payload_writer.sv"
QUEUE = "rtl/tso_segment_queue.sv"
ASSERTIONS = [
    ("fetch-copy-kept", assertion_at(HEADER, "job_keep && cur_buf == fetch_buf"), HEADER,
     "      fetch_buf <= ~fetch_buf;",
     "      fetch_buf <= fetch_buf ^ !({});",
     "+test=backpressure +seed=2"),
    ("one-group-unpatched", assertion_at(HEADER, "s_fit && xfer_start"), HEADER,
     "  assign fit_stay = patch_ok & ~s_group_used[1] & ~bus_stale;",
     "  assign fit_stay = (patch_ok | ({})) & ~s_group_used[1] & ~bus_stale;",
     "+test=workload"),
    ("fetch-into-busy-copy", assertion_at(HEADER, "fetch_start && v_valid"), HEADER,
     "  assign staging_free = ~staging_busy[fetch_buf] & ~bus_hold & ~fetch_wait;",
     "  assign staging_free = (~staging_busy[fetch_buf] | ({})) & ~bus_hold & ~fetch_wait;",
     "+test=workload"),
    ("copy-freed-by-older-job", assertion_at(HEADER, "fetch_start && s_valid"), HEADER,
     "    assign staging_done[b] = xfer_go && s_job_last && s_buf == b[0] && build_job == staging_job[b];",
     "    assign staging_done[b] = xfer_go && s_job_last && s_buf == b[0] && (build_job == staging_job[b] || ({}));",
     "+test=backpressure +seed=1"),
    # The beat loop never waits for the header builder's offer in the workload, so an offer or start that comes too
    # early changes nothing there. These two faults run where the beat loop does wait, behind the new-template hold
    # and under random backpressure.
    ("offer-before-transfer", assertion_at(HEADER, "start_here && !ready[c]"), HEADER,
     "    assign ctx_ok[c]  = (ready[c] & ~(s_hold & xfer_active & (xfer_ctx == c[1:0])))",
     "    assign ctx_ok[c]  = (ready[c] & ~(s_hold & xfer_active & (xfer_ctx == c[1:0])))"
     " | (({}) & s_valid & (build_ctx == c[1:0]))",
     "+test=template_change"),
    ("early-transfer-held", assertion_at(HEADER, "early[c] && read_adv"), HEADER,
     "  assign xfer_go    = (xfer_start | xfer_low) & ~bus_hold;",
     "  assign xfer_go    = (xfer_start | xfer_low) & ~bus_hold & ~(({}) & s_fit);",
     "+test=workload"),
    ("early-any-chunks", assertion_at(HEADER, "early[c] && go_here"), HEADER,
     "      early_fit <= v_valid & (v_buf == s_buf) & staging_ready",
     "      early_fit <= ({}) ? (v_valid & xfer_want) : v_valid & (v_buf == s_buf) & staging_ready",
     "+test=backpressure +seed=1"),
    ("chunk-groups-stale", assertion_at(HEADER, "cur_group == chunk_groups"), HEADER,
     "    cur_group  <= chunk_groups(field_masks(next_fields));",
     "    cur_group  <= ({}) ? 16'd0 : chunk_groups(field_masks(next_fields));",
     "+test=workload"),
    ("sum-held-past-release", assertion_at(HEADER, "seg_start && seg_start_ctx"), HEADER,
     "    assign payload_busy   = (handover[c] | ((early[c] | lead[c]) & occupied[c])) & ~released[c];",
     "    assign payload_busy   = (handover[c] | ((early[c] | lead[c]) & occupied[c])) & ~(released[c] & !({}));",
     "+test=plain_sizes"),
    ("write-waits-other-bank", assertion_at(WRITER, "slot_valid[b] && !read_bank[b]"), WRITER,
     "    assign slot_write[b] = slot_valid[b] & ~read_bank[b] & slot_room[b];",
     "    assign slot_write[b] = slot_valid[b] & ~read_bank[b] & slot_room[b] & ~(({}) & read_bank[1 - b]);",
     "+test=workload"),
    ("queue-admits-five", assertion_at(QUEUE, "{1'b0, count} + {1'b0, pushes}"), WRITER,
     "  assign room_in_queue = ({1'b0, reserved} + {2'b00, completions}) <= 4'd4;",
     "  assign room_in_queue = ({1'b0, reserved} + {2'b00, completions}) <= (({}) ? 4'd5 : 4'd4);",
     "+test=queue_corner"),
    ("empty-head-offered", assertion_at(QUEUE, "!pop || head_valid"), QUEUE,
     "  assign ready_hold = (count_kept != 3'd0) & ~waiting(head_hold[WORD_AT +: 10]);",
     "  assign ready_hold = ((count_kept != 3'd0) | ({})) & ~waiting(head_hold[WORD_AT +: 10]);",
     "+test=workload"),
]


def plants():
    table = []
    for name, path, old, new, run, figure in SLOW:
        table.append({"name": name, "file": path, "old": old, "new": new, "run": run, "figure": figure})
    for name, target, path, old, new, run in ASSERTIONS:
        table.append({"name": name, "target": target, "file": path, "old": old, "new": new, "run": run})
    for number, plant in enumerate(table):
        plant["number"] = number
        plant["new"] = plant["new"].replace("{}", SELECT.format(number))
    return table


def write_copy(design, table, source):
    # Copy the RTL with every fault in place, each behind its own selection
    texts = {name: (ROOT / name).read_text() for name in design["files"]}
    for plant in table:
        lines = texts[plant["file"]].split("\n")
        found = [index for index, line in enumerate(lines) if line == plant["old"]]
        if len(found) != 1:
            sys.exit(f"plant: {plant['name']}: the line to replace is not found once in {plant['file']}")
        if "assert" in plant["old"]:
            sys.exit(f"plant: {plant['name']}: a fault may not change an assertion")
        lines[found[0]] = plant["new"]
        texts[plant["file"]] = "\n".join(lines)
        if "target" in plant:
            path, line = plant["target"].split(":")
            wanted = (ROOT / path).read_text().splitlines()[int(line) - 1]
            if not wanted.lstrip().startswith("assert ("):
                sys.exit(f"plant: {plant['name']}: {plant['target']} holds no assertion")
    source.mkdir(parents=True, exist_ok=True)
    files = [source / "tso_plant.sv"]
    files[0].write_text("// Planted fault selection\npackage tso_plant;\n  int selected = -1;\nendpackage\n")
    for name, text in texts.items():
        path = source / Path(name).name
        path.write_text(text)
        files.append(path)

    # Select the fault from the run's plusarg
    bench = design["bench"]["files"][0]
    text = (ROOT / bench).read_text()
    at = text.rindex("endmodule")
    text = (text[:at] + "    initial begin\n        if (!$value$plusargs(\"plant=%d\", tso_plant::selected))"
            " tso_plant::selected = -1;\n    end\n\n" + text[at:])
    path = source / Path(bench).name
    path.write_text(text)
    return files, path


def build(design, table):
    digest = hashlib.sha256()
    for name in design["files"] + design["bench"]["files"] + [str(Path(__file__).relative_to(ROOT))]:
        digest.update((ROOT / name).read_bytes())
    digest.update(json.dumps(table, sort_keys=True).encode())
    stamp = BUILD / "built.txt"
    binary = BUILD / "obj" / "plant_sim"
    if stamp.exists() and binary.exists() and stamp.read_text() == digest.hexdigest():
        print("plant: the planted build is current", flush=True)
        return binary
    files, bench = write_copy(design, table, BUILD / "src")
    models = [str(path) for path in sorted((ROOT / "sim" / "models").glob("*.v"))] + [str(KIT_CELLS)]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", design["bench"]["top"], "-Mdir", str(BUILD / "obj"), "-o", "plant_sim",
               *map(str, files), *models, str(bench)]
    print(f"plant: building the RTL with {len(table)} faults, each behind its own selection", flush=True)
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (BUILD / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        sys.exit(f"plant: build failed, see {BUILD / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    return binary


CONTROLS = {}


def control(binary, run):
    # Run once without a fault, which must pass
    if run not in CONTROLS:
        CONTROLS[run] = simulate(binary, run, None, "control_" + run.replace("+", "").replace(" ", "_"))
    return CONTROLS[run]


def simulate(binary, run, plant, label):
    args = run.split() + ([f"+plant={plant['number']}"] if plant else [])
    try:
        done = subprocess.run([str(binary), *args], cwd=ROOT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return None
    log = done.stdout + done.stderr
    (BUILD / f"{label}.log").write_text(log)
    return log


def check_slow(binary, table):
    failures = 0
    for plant in (p for p in table if "figure" in p):
        clean = control(binary, plant["run"])
        figures = dict(FIGURE.findall(clean or ""))
        if clean is None or "BENCH PASS" not in clean or figures.get(plant["figure"]) != "100.000":
            print(f"FAIL {plant['name']}: the run without the fault does not pass with {plant['figure']} 100")
            failures += 1
            continue
        log = simulate(binary, plant["run"], plant, plant["name"])
        figures = dict(FIGURE.findall(log or ""))
        shown = ", ".join(f"{name} {value}" for name, value in figures.items() if name.endswith("_pct"))
        print(f"plant: {plant['name']} ({plant['run']}): {shown}", flush=True)
        if log is None:
            print(f"FAIL {plant['name']}: the run timed out")
            failures += 1
        elif "BENCH PASS" in log or "BENCH FAIL" not in log:
            print(f"FAIL {plant['name']}: the bench passed with the input stage at half rate")
            failures += 1
        elif plant["figure"] not in figures or float(figures[plant["figure"]]) >= 100.0:
            print(f"FAIL {plant['name']}: the bench failed, but not by {plant['figure']}")
            failures += 1
        else:
            print(f"Case {plant['name']}: refused by {plant['figure']} {figures[plant['figure']]}, as expected")
    return failures


def check_assertions(design, binary, table):
    # Require a planted fault for every assertion of the RTL
    failures = 0
    targets = {plant["target"] for plant in table if "target" in plant}
    for name in design["files"]:
        for number, line in enumerate((ROOT / name).read_text().splitlines(), 1):
            if line.lstrip().startswith("assert (") and f"{name}:{number}" not in targets:
                print(f"FAIL {name}:{number}: no planted fault for this assertion")
                failures += 1
    known = known_misses()
    for plant in (p for p in table if "target" in p):
        target = Path(plant["target"]).name
        before = failures
        clean = control(binary, plant["run"])
        if clean is None or "BENCH PASS" not in clean or ASSERTION.search(clean):
            print(f"FAIL {plant['name']}: {plant['run']} does not pass without the fault")
            failures += 1
            continue
        log = simulate(binary, plant["run"], plant, plant["name"])
        fired = [(time, f"{Path(name).name}:{line}", where) for time, name, line, where in ASSERTION.findall(log or "")]
        if not fired:
            print(f"FAIL {plant['name']}: no assertion fired ({plant['run']}), expected {target}")
            failures += 1
        elif len(fired) > 1 or fired[0][1] != target:
            shown = ", ".join(f"{where} at {time}" for time, where, _ in fired)
            print(f"FAIL {plant['name']}: {shown} fired, expected {target} alone")
            failures += 1
        else:
            print(f"Case {plant['name']}: {target} fired at {fired[0][0]} in {fired[0][2]} ({plant['run']}), "
                  f"as expected")
        # Count a listed miss as known, and a listed case that is now caught as a stale list
        if plant["name"] in known:
            if failures > before:
                print(f"KNOWN MISS {plant['name']}: {known[plant['name']]}")
                failures = before
            else:
                print(f"FAIL {plant['name']}: caught, but listed in {KNOWN.relative_to(ROOT)}")
                failures += 1
    return failures


def known_misses():
    # Read the planted faults that are listed as not yet caught, one name and its reason a line
    listed = {}
    for line in KNOWN.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, _, reason = line.partition(" ")
            listed[name] = reason.strip()
    return listed


def main():
    mode = sys.argv[1] if len(sys.argv) > 1 else ""
    if mode not in ("inputs", "assertions"):
        sys.exit("usage: plant.py inputs|assertions")
    design = json.loads((ROOT / "design.json").read_text())
    table = plants()
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = build(design, table)
    failures = check_slow(binary, table) if mode == "inputs" else check_assertions(design, binary, table)
    cases = sum(1 for plant in table if ("figure" in plant) == (mode == "inputs"))
    if failures or cases == 0:
        print(f"FAIL plant {mode}: {failures} of {cases} planted faults were not caught as planned")
        return 1
    listed = len(known_misses()) if mode == "assertions" else 0
    if listed:
        print(f"PASS plant {mode}: {cases - listed} of {cases} planted faults were caught as planned, "
              f"and {listed} are listed as known misses")
        return 0
    print(f"PASS plant {mode}: each of {cases} planted faults was caught as planned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
