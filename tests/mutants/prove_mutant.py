#!/usr/bin/env python3
"""Sequential equivalence of one unit against a mutant of it, by induction."""
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "mutant_proofs"

# Proofs, each of one surviving mutant at the boundary of the unit that holds it
# A mutant is written as the source line and its mutated form. Signals left out
# of the comparison differ between the two copies in cycles in which nothing
# reads them; every output port of the unit stays compared.
PROOFS = {
    "part_last": {
        "unit": "tso_header_builder",
        "files": ["rtl/tso_header_builder.sv", "rtl/tso_clock_gate.sv"],
        "mutated": "rtl/tso_header_builder.sv",
        "line": "    if (part_last) begin",
        "mutant": "    if (!part_last) begin",
        "spoiled": "    if (data_last) begin",
        "unmatched": ["final_tcp_flags", "final_outer_flags", "fetched_sums"],
        "hold": {"scan_en": 0},
        "depth": 8,
        # The spoiled flags reach the sums in the ninth cycle after the zero start
        "spoiled_depth": 10,
    },
}


def run(command, log, cwd):
    with open(log, "w") as out:
        done = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
    return done.returncode


def read_unit(proof, source_dir, name, work):
    # Read, flatten and map the memories of one copy, then turn its clock gates into load enables
    files = " ".join(str(source_dir / Path(path).name) for path in proof["files"])
    script = (f"read_verilog -lib {HERE / 'icg_box.v'}; "
              f"read_slang --top {proof['unit']} --ignore-assertions {files}; "
              f"proc; flatten; memory_map; opt_clean; chformal -remove; write_json {name}_raw.json")
    if run(["yosys", "-q", "-p", script], work / f"{name}_read.log", work) != 0:
        sys.exit(f"prove: reading the {name} copy failed, see {work / f'{name}_read.log'}")
    ungated = subprocess.run([sys.executable, str(HERE / "ungate.py"), f"{name}_raw.json", f"{name}.json", name],
                             cwd=work, capture_output=True, text=True)
    print(ungated.stdout.strip(), flush=True)
    if ungated.returncode != 0:
        sys.exit(f"prove: {ungated.stderr.strip()}")


def name_assertions(work, hold):
    # Name each comparison after its signal, and pair the bits that it compares
    design = json.loads((work / "miter_raw.json").read_text())
    module = design["modules"]["miter"]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    driver[bit] = name
    by_bits = {}
    for name, net in module["netnames"].items():
        if name.endswith("_gold"):
            by_bits.setdefault(tuple(net["bits"]), name[:-len("_gold")])
    pairs = set()
    signal_bits = {}
    for name in [name for name, cell in cells.items() if cell["type"] == "$assert"]:
        cell = cells.pop(name)
        compare = cells[driver[cell["connections"]["A"][0]]]
        gold_bits = compare["connections"]["A"]
        pairs.update(zip(gold_bits, compare["connections"]["B"]))
        signal = by_bits.get(tuple(gold_bits))
        if signal is None:
            sys.exit(f"prove: no gold signal found for {name}")
        cells[f"equal_{signal}"] = cell
        signal_bits[signal] = set(gold_bits)

    # Hold the inputs that functional operation holds
    for port, value in hold.items():
        bits = module["ports"][port]["bits"]
        width = str(len(bits))
        cells[f"hold_{port}_equal"] = {
            "hide_name": 0, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": bits, "B": [str((value >> i) & 1) for i in range(len(bits))], "Y": [next_bit]},
        }
        cells[f"hold_{port}"] = {
            "hide_name": 0, "type": "$assume", "attributes": {}, "parameters": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [next_bit], "EN": ["1"]},
        }
        next_bit += 1
    (work / "miter.json").write_text(json.dumps(design))

    # Check that every bit of every output port is compared, or is the same net in both copies
    outputs = sorted(name for name, port in module["ports"].items() if port["direction"] == "output")
    missing = []
    reaches = {signal: sorted(port for port in outputs
                              if bits & set(module["netnames"][f"{port}_gold"]["bits"]))
               for signal, bits in signal_bits.items()}
    for port in outputs:
        gold_bits = module["netnames"][f"{port}_gold"]["bits"]
        gate_bits = module["netnames"][f"{port}_gate"]["bits"]
        if not all(gold == gate or (gold, gate) in pairs for gold, gate in zip(gold_bits, gate_bits)):
            missing.append(port)
    return len(pairs), outputs, missing, reaches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proof", choices=sorted(PROOFS))
    parser.add_argument("--spoil", action="store_true", help="prove a mutant that changes the outputs instead")
    arguments = parser.parse_args()
    proof = PROOFS[arguments.proof]
    label = arguments.proof + ("_spoiled" if arguments.spoil else "")
    work = BUILD / label
    if work.exists():
        shutil.rmtree(work)
    (work / "gold").mkdir(parents=True)
    (work / "gate").mkdir()

    # Write the two copies
    change = proof["spoiled"] if arguments.spoil else proof["mutant"]
    for path in proof["files"]:
        text = (ROOT / path).read_text()
        (work / "gold" / Path(path).name).write_text(text)
        if path == proof["mutated"]:
            if text.count(proof["line"] + "\n") != 1:
                sys.exit(f"prove: the mutated line '{proof['line'].strip()}' is not found exactly once in {path}")
            text = text.replace(proof["line"] + "\n", change + "\n")
        (work / "gate" / Path(path).name).write_text(text)
    print(f"prove {label}: {proof['unit']} against '{proof['line'].strip()}' changed to '{change.strip()}'", flush=True)

    read_unit(proof, work / "gold", "gold", work)
    read_unit(proof, work / "gate", "gate", work)

    # Build the miter, comparing every signal of the same name but those left out
    (work / "unmatched.txt").write_text("".join(f"{name}\n" for name in proof["unmatched"]))
    script = ("read_json gold.json; read_json gate.json; "
              "equiv_make -make_assert -blacklist unmatched.txt gold gate miter; hierarchy -top miter; "
              "write_json miter_raw.json")
    if run(["yosys", "-q", "-p", script], work / "miter.log", work) != 0:
        sys.exit(f"prove: building the miter failed, see {work / 'miter.log'}")
    compared, outputs, missing, reaches = name_assertions(work, proof.get("hold", {}))
    if missing:
        sys.exit(f"prove: output ports not compared: {', '.join(missing)}")
    print(f"prove {label}: {compared} bit pairs compared, every bit of the {len(outputs)} output ports among them",
          flush=True)

    # Start both copies from zeros, and prove every comparison by induction
    script = "read_json miter.json; setundef -init -zero; write_rtlil miter.il"
    if run(["yosys", "-q", "-p", script], work / "zero.log", work) != 0:
        sys.exit(f"prove: writing the miter failed, see {work / 'zero.log'}")
    # A spoiled mutant needs only the check from the start, whose counterexample is a real trace
    depth = proof["spoiled_depth"] if arguments.spoil else proof["depth"]
    mode = "bmc" if arguments.spoil else "prove"
    (work / "proof.sby").write_text(
        "[options]\nmode {mode}\ndepth {depth}\n\n[engines]\nsmtbmc yices\n\n"
        "[script]\nread_rtlil miter.il\nprep -top miter\n\n[files]\nmiter.il\n".format(mode=mode, depth=depth))
    print(f"prove {label}: {'bounded check' if arguments.spoil else 'k-induction'} at depth {depth}", flush=True)
    run(["sby", "-f", "proof.sby"], work / "sby.log", work)
    log = (work / "sby.log").read_text()
    for line in log.splitlines():
        if "summary:" in line or "Status returned" in line:
            print(line, flush=True)
    status = re.search(r"DONE \((\w+), rc=\d+\)", log)
    status = status.group(1) if status else "ERROR"
    # Name the signals of each counterexample; only the base case's is a trace from the start
    for case, text in re.findall(r"counterexample trace(?: \[(\w+)\])?:.*?\n((?:.*failed assertion.*\n)+)", log):
        case = case or "basecase"
        failed = sorted(set(re.findall(r"failed assertion miter\.\S*equal_(\S+)", text)))
        ports = sorted({port for signal in failed for port in reaches.get(signal, [])})
        print(f"prove {label}: {case} counterexample, differing signals: {', '.join(failed)}; "
              f"output ports among them: {', '.join(ports) or 'none'}", flush=True)
    print(f"prove {label}: {status}", flush=True)
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
