#!/usr/bin/env python3
"""Netlist with one control flop cut from its reset"""

import re
import sys

INSTANCE = re.compile(r"^  (\w+) (\\\S+ |\S+) \((.*?)\);\n", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    source, target, port = sys.argv[1:4]
    text = open(source).read()
    top_end = text.index("endmodule")
    instances = []
    for match in INSTANCE.finditer(text, 0, top_end):
        pins = dict(CONNECTION.findall(match.group(3)))
        instances.append((match, pins))

    # Find the flop behind the port, through one inverter or buffer at most
    net = port
    driver = next((item for item in instances if item[1].get("Y") == net), None)
    if driver and re.match(r"(INV|BUF)", driver[0].group(1)):
        net = driver[1]["A"]
    flop = next((item for item in instances if item[1].get("QN") == net and "D" in item[1]), None)
    if flop is None:
        sys.exit(f"bad_netlist: no flop drives {port}")
    match, pins = flop
    name = match.group(2).strip()

    # Feed the flop its own value instead of its next state
    # The flop then holds whatever it starts with, as a flop with its reset term removed would when idle.
    body = "  wire tso_bad_hold;\n" + match.group(0).replace(f".D({pins['D']})", ".D(tso_bad_hold)")
    hold = f"  INVx1_ASAP7_75t_R tso_bad_hold_inv (\n    .A({pins['QN']}),\n    .Y(tso_bad_hold)\n  );\n"
    text = text[:match.start()] + body + text[match.end():top_end] + hold + text[top_end:]
    open(target, "w").write(text)
    print(f"bad_netlist: {name} drives {port} and now holds its own value, without reset, in {target}")


if __name__ == "__main__":
    main()
