#!/usr/bin/env python3
"""Clock gates to load enables, in a flattened Yosys JSON netlist."""
import json
import sys


def ungate(path_in, path_out, module_name):
    design = json.loads(open(path_in).read())
    if len(design["modules"]) != 1:
        names = [name for name, module in design["modules"].items() if not module.get("attributes", {}).get("blackbox")]
        if len(names) != 1:
            sys.exit(f"ungate: expected one flattened module in {path_in}, found {names}")
        top = names[0]
    else:
        top = next(iter(design["modules"]))
    module = design["modules"][top]
    cells = module["cells"]
    ports = {bit for port in module["ports"].values() for bit in port["bits"]}
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    # Find every gate and its enable
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != "ICGx1_ASAP7_75t_R":
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in ports:
            sys.exit(f"ungate: gate {name} is not clocked from a port")
        enable = next_bit
        next_bit += 1
        cells[f"ungate_or_{len(gates)}"] = {
            "hide_name": 1, "type": "$or",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": cell["connections"]["ENA"], "B": cell["connections"]["SE"], "Y": [enable]},
        }
        gates[cell["connections"]["GCLK"][0]] = (clock, enable)
        del cells[name]

    # Clock each gated flop from the gate's clock, with the gate's enable as its load
    moved = 0
    for name, cell in cells.items():
        clock_pin = cell["connections"].get("CLK")
        if clock_pin is None or clock_pin[0] not in gates:
            continue
        if cell["type"] != "$dff":
            sys.exit(f"ungate: gated cell {name} is a {cell['type']}, not a plain $dff")
        clock, enable = gates[clock_pin[0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [enable]
        moved += 1

    # Nothing else may still use a gated clock
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if any(bit in gates for bit in bits if isinstance(bit, int)):
                sys.exit(f"ungate: {name}.{pin} still reads a gated clock")

    design["modules"] = {module_name: module}
    open(path_out, "w").write(json.dumps(design))
    print(f"ungate: {len(gates)} clock gates turned into the load enables of {moved} flops of {module_name}", flush=True)


if __name__ == "__main__":
    ungate(*sys.argv[1:4])
