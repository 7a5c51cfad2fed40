#!/usr/bin/env python3
"""Router marker counts by type, layer and square bin."""
import collections
import re
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: marker_bins.py ROUTE_DRC_REPORT [BIN_UM]")
    path = sys.argv[1]
    size = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
    types = collections.Counter()
    layers = collections.Counter()
    bins = collections.Counter()
    kind = None
    unread = 0
    with open(path) as report:
        for line in report:
            match = re.match(r"\s*violation type:\s*(.*)", line)
            if match:
                kind = match.group(1).strip()
                continue
            match = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", line)
            if match:
                x = (float(match.group(1)) + float(match.group(3))) / 2
                y = (float(match.group(2)) + float(match.group(4))) / 2
                types[kind] += 1
                layers[match.group(5)] += 1
                bins[(int(x // size), int(y // size))] += 1
            elif "bbox" in line:
                unread += 1
    if unread:
        sys.exit(f"marker_bins: {unread} marker lines of {path} could not be read")

    # Report the totals and the worst bins
    print(f"markers {sum(types.values())}")
    print("by type " + ", ".join(f"{name} {count}" for name, count in types.most_common(10)))
    print("by layer " + ", ".join(f"{name} {count}" for name, count in sorted(layers.items())))
    print(f"worst {size:g} um bins (x0, y0 in um):")
    for (bx, by), count in bins.most_common(25):
        print(f"  {bx * size:6.0f} {by * size:6.0f}  {count}")
    columns = collections.Counter()
    for (bx, by), count in bins.items():
        columns[bx] += count
    print("by column " + " ".join(f"{bx * size:.0f}:{columns[bx]}" for bx in sorted(columns)))


if __name__ == "__main__":
    main()
