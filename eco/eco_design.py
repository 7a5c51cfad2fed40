#!/usr/bin/env python3
"""ECO revision design description"""

import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
ECO_RTL = "build/eco/rtl"
CASES = ROOT / "tests" / "cases"


def case_exists(test, seed):
    name = f"{test}_{seed}" if seed else test
    return (CASES / f"{name}.stim").exists() and (CASES / f"{name}.expect").exists()


def main():
    design = json.loads((ROOT / "design.json").read_text())

    # Point the RTL at the patched copy
    files = []
    for name in design["files"]:
        if name.startswith("rtl/"):
            name = f"{ECO_RTL}/{name[len('rtl/'):]}"
            if not (ROOT / name).exists():
                sys.exit(f"eco_design: {name} is missing, run make eco-rtl first")
        files.append(name)
    # Add the files that the patch creates
    for path in sorted((ROOT / ECO_RTL).glob("*.sv")):
        name = f"{ECO_RTL}/{path.name}"
        if name not in files:
            files.append(name)
    design["files"] = files

    # Run the ECO revision's copy of each base run, and the run of the ECO itself
    plusargs = []
    for entry in design["bench"]["plusargs"]:
        test = re.search(r"\+test=(\S+)", entry).group(1)
        seed = re.search(r"\+seed=(\S+)", entry)
        seed = seed.group(1) if seed else None
        if case_exists(f"eco_{test}", seed):
            plusargs.append(entry.replace(f"+test={test}", f"+test=eco_{test}"))
        else:
            print(f"eco_design: no ECO copy of {entry}, left out")
    plusargs.append("+test=eco_tail_balance")
    if len(plusargs) > 12:
        sys.exit(f"eco_design: {len(plusargs)} runs, the bench allows twelve")
    design["bench"]["plusargs"] = plusargs

    out = ROOT / "build" / "eco" / "design.json"
    out.write_text(json.dumps(design, indent=1) + "\n")
    print(f"eco_design: wrote {out.relative_to(ROOT)} with {len(files)} files and {len(plusargs)} runs")


if __name__ == "__main__":
    main()
