#!/usr/bin/env python3
"""ECO scan chain list"""

import re
import sys


def main():
    base, report, out = sys.argv[1:4]
    inserts = []
    for line in open(report):
        match = re.match(r"new flop (\S+) on clock net \S+, chained after (\S+)", line)
        if match:
            inserts.append(match.groups())
    if not inserts:
        sys.exit(f"eco_chains: no chained flop in {report}")
    lines = open(base).read().splitlines()
    for new, after in inserts:
        escaped = after.replace("[", "\\[").replace("]", "\\]")
        where = [number for number, line in enumerate(lines) if line.strip() == escaped]
        if len(where) != 1:
            sys.exit(f"eco_chains: {after} found {len(where)} times in {base}")
        header = max(number for number in range(where[0]) if lines[number].startswith("chain "))
        fields = lines[header].split()
        fields[fields.index("length") + 1] = str(int(fields[fields.index("length") + 1]) + 1)
        fields[fields.index("parity") + 1] = str(1 - int(fields[fields.index("parity") + 1]))
        lines[header] = " ".join(fields)
        lines.insert(where[0] + 1, "  " + new.replace("[", "\\[").replace("]", "\\]"))
        print(f"eco_chains: {new} after {after} in {lines[header]}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
