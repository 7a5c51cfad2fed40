#!/usr/bin/env python3
"""Cell models for the gate-level simulations"""

import pathlib
import re
import sys

# Flop outputs change 10 ps after the clock edge. The clock reaches gated and free flops through a different
# number of zero-delay gates, so without this step a gated flop can sample its neighbour's new value.
FLOP_OUTPUT = re.compile(r"^(\s*buf) (\(QN?,)", re.MULTILINE)
FLOP_DELAY = r"\1 #0.01 \2"

PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive[^\n]*\n", re.MULTILINE | re.DOTALL)
VT_SUFFIXES = {"RVT": "R", "LVT": "L", "SLVT": "SL"}


def main():
    kit_dir = pathlib.Path(sys.argv[1])
    out_dir = pathlib.Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    sources = sorted(kit_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"cell_models: no RVT cell models in {kit_dir}")

    # Keep one definition of each primitive
    # Several kit files define the same primitives, which a simulator refuses to read twice.
    primitives = {}
    for source in sources:
        for match in PRIMITIVE.finditer(source.read_text()):
            primitives.setdefault(match.group(1), match.group(0))
    target = out_dir / "asap7_primitives.v"
    target.write_text("`timescale 1ns/10ps\n" + "\n".join(primitives.values()))
    written = [target]

    # Write each library once per threshold voltage
    # The kit gives RVT models alone, so the other copies rename the cells.
    for source in sources:
        text = PRIMITIVE.sub("", FLOP_OUTPUT.sub(FLOP_DELAY, source.read_text()))
        for vt, suffix in VT_SUFFIXES.items():
            target = out_dir / source.name.replace("_RVT_", f"_{vt}_")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            written.append(target)
    for target in written:
        print(target)
    print(f"cell_models: {len(primitives)} primitives and {len(written) - 1} libraries in {out_dir}", file=sys.stderr)


if __name__ == "__main__":
    main()
