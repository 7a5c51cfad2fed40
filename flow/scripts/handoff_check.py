#!/usr/bin/env python3
# Hand-off view check

import re
import subprocess
import sys
import tempfile
from pathlib import Path

DESIGN = "malawi_tso"
CORNERS = ("slow", "fast")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
MODE_SDC = ("func.sdc", "shift.sdc", "clocks.sdc", "ports.sdc", "crossings.sdc")


class ViewError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise ViewError(f"{path.name} is missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise ViewError(f"{path.name} is empty")
    return text


def openroad(commands):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(commands)
        script.flush()
        try:
            reader = subprocess.run(["openroad", "-no_splash", "-exit", script.name], capture_output=True, text=True)
        except OSError as error:
            raise ViewError(f"openroad does not run: {error}")
    output = reader.stdout + reader.stderr
    if reader.returncode != 0 or "ERROR" in output or "Error" in output:
        raise ViewError(f"openroad stopped: {output.strip()[-200:]}")
    return reader.stdout


def port_bits(text, name):
    match = re.search(rf"^module\s+{name}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ViewError(f"no module {name} ending in endmodule")
    bits = {}
    for direction, high, low, port in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", match.group(2), re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        bits[port] = (direction, width)
    if not bits:
        raise ViewError(f"module {name} declares no ports")
    return bits


# Check the netlists
def check_netlist(folder):
    text = read(folder / f"{DESIGN}.v")
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        raise ViewError("the netlist is not flat")
    ports = port_bits(text, DESIGN)
    if set(ports) & set(SUPPLIES):
        raise ViewError("the netlist without supplies has supply ports")
    instances = len(re.findall(r"^\s+\w+\s+\S+\s*\(\.", text, re.M))
    if instances == 0:
        raise ViewError("the netlist holds no instances")

    power_text = read(folder / f"{DESIGN}_pg.v")
    power_ports = port_bits(power_text, DESIGN)
    for supply in SUPPLIES:
        if power_ports.get(supply, ("", 0))[0] != "inout":
            raise ViewError(f"{DESIGN}_pg.v has no inout {supply}")
    if {port: info for port, info in power_ports.items() if port not in SUPPLIES} != ports:
        raise ViewError(f"{DESIGN}_pg.v and {DESIGN}.v declare different ports")
    width = sum(bits for _, bits in ports.values())
    return ports, f"module {DESIGN}, {width} port bits, {instances} instances, and a copy with VDD and VSS"


# Check the abstract
def check_lef(folder, width, tech_lef):
    text = read(folder / f"{DESIGN}.lef")
    macro = re.search(rf"^MACRO\s+{DESIGN}\s*$(.*?)^END\s+{DESIGN}\s*$", text, re.S | re.M)
    if not macro:
        raise ViewError(f"no MACRO {DESIGN}")
    if not re.search(r"^END\s+LIBRARY", text, re.M):
        raise ViewError("no END LIBRARY")
    body = macro.group(1)
    if not re.search(r"^\s*SYMMETRY\s+[^;]*\bY\b", body, re.M):
        raise ViewError("no SYMMETRY that lets the chip mirror the block (MY)")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size or float(size.group(1)) <= 0 or float(size.group(2)) <= 0:
        raise ViewError("no positive SIZE")

    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
    signal_pins = 0
    for name, pin in pins:
        use = re.search(r"USE\s+(\w+)", pin)
        if name in SUPPLIES:
            if not use or use.group(1) != SUPPLIES[name]:
                raise ViewError(f"{name} is not USE {SUPPLIES[name]}")
            if "LAYER M9" not in pin:
                raise ViewError(f"{name} has no M9 shape")
        elif "RECT" not in pin:
            raise ViewError(f"pin {name} has no shape")
        else:
            signal_pins += 1
    missing = set(SUPPLIES) - {name for name, _ in pins}
    if missing:
        raise ViewError(f"no supply pin {' '.join(sorted(missing))}")
    if signal_pins != width:
        raise ViewError(f"{signal_pins} signal pins, but the netlist has {width} port bits")

    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if not obstruction:
        raise ViewError("no OBS")
    layers = re.findall(r"LAYER\s+(\S+)", obstruction.group(1))
    if "M1" not in layers or "M9" in layers:
        raise ViewError(f"blocked on {' '.join(layers)}, which must include M1 and leave M9 to the supply pins")

    # Read the abstract into the database
    master = openroad(f"read_lef {tech_lef}\nread_lef {(folder / f'{DESIGN}.lef').resolve()}\n"
                      f"set master [[ord::get_db] findMaster {DESIGN}]\n"
                      f"puts \"master [llength [$master getMTerms]] [$master getSymmetryY]\"\n")
    if f"master {signal_pins + len(SUPPLIES)} 1" not in master:
        raise ViewError(f"openroad reads the abstract differently: {master.strip()[-120:]}")
    return ((float(size.group(1)), float(size.group(2))),
            f"macro {size.group(1)} x {size.group(2)} um, {signal_pins} signal pins, VDD and VSS on M9, "
            f"blocked on {' '.join(layers)}")


# Check the timing models
def check_liberty(folder, ports):
    expected = {}
    for port, (direction, width) in ports.items():
        if width == 1:
            expected[port] = direction
        else:
            for bit in range(width):
                expected[f"{port}[{bit}]"] = direction
    worst_output = {}
    notes = []
    for corner in CORNERS:
        text = read(folder / f"{DESIGN}_{corner}.lib")
        if not re.search(rf"^library\s*\(\s*\"?{DESIGN}_{corner}\"?\s*\)", text, re.M):
            raise ViewError(f"{DESIGN}_{corner}.lib is not library {DESIGN}_{corner}")
        if not re.search(rf"^\s*cell\s*\(\s*\"?{DESIGN}\"?\s*\)", text, re.M):
            raise ViewError(f"{DESIGN}_{corner}.lib has no cell {DESIGN}")
        if text.count("{") != text.count("}"):
            raise ViewError(f"{DESIGN}_{corner}.lib has unbalanced braces")
        for supply, use in SUPPLIES.items():
            pg_type = f"primary_{use.lower()}"
            if not re.search(rf"pg_pin\(\"?{supply}\"?\)\s*\{{\s*voltage_name : {supply};\s*pg_type : {pg_type};", text):
                raise ViewError(f"{DESIGN}_{corner}.lib has no supply pin {supply} of type {pg_type}")
            if not re.search(rf"^\s*voltage_map\s*\(\s*{supply}\s*,", text, re.M):
                raise ViewError(f"{DESIGN}_{corner}.lib has no voltage_map for {supply}")
        pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M))
        if pins != set(expected):
            extra = sorted(pins - set(expected))[:3]
            lost = sorted(set(expected) - pins)[:3]
            raise ViewError(f"{DESIGN}_{corner}.lib pins differ from the netlist (extra {extra}, missing {lost})")
        for clock in ("core_clk", "reg_clk"):
            if not re.search(rf"pin\(\"?{clock}\"?\)\s*\{{\s*direction : input;\s*clock : true;", text):
                raise ViewError(f"{DESIGN}_{corner}.lib has no clock pin {clock}")
        arcs = {kind: len(re.findall(rf"timing_type\s*:\s*{kind}\s*;", text))
                for kind in ("setup_rising", "hold_rising", "rising_edge")}
        if min(arcs.values()) == 0:
            raise ViewError(f"{DESIGN}_{corner}.lib lacks arcs: {arcs}")

        # Read the model into the timer
        cells = openroad(f"read_liberty {folder.resolve() / f'{DESIGN}_{corner}.lib'}\n"
                         f"puts \"cells [llength [get_lib_cells {DESIGN}_{corner}/{DESIGN}]]\"\n")
        if "cells 1" not in cells:
            raise ViewError(f"openroad finds no cell {DESIGN} in {DESIGN}_{corner}.lib")

        # Find the longest clock-to-output delay
        delays = []
        for block in re.findall(r"timing_type\s*:\s*rising_edge\s*;(.*?)\n\s*\}\n\s*\}", text, re.S):
            for values in re.findall(r"cell_(?:rise|fall)\([^)]*\)\s*\{[^}]*?values\(\"([^\"]*)\"\)", block):
                delays += [float(value) for value in values.split(",")]
        if not delays:
            raise ViewError(f"{DESIGN}_{corner}.lib has no clock-to-output delays")
        worst_output[corner] = max(delays)
        notes.append(f"{corner} {arcs['setup_rising']} setup, {arcs['hold_rising']} hold and "
                     f"{arcs['rising_edge']} output arcs, longest output {worst_output[corner]:.1f} ps")

    # Catch a fast model written with the slow libraries loaded
    if worst_output["fast"] >= worst_output["slow"]:
        raise ViewError(f"the fast model's longest output delay ({worst_output['fast']:.1f} ps) is not shorter "
                        f"than the slow model's ({worst_output['slow']:.1f} ps)")
    return f"{len(expected)} signal pins in each corner; " + "; ".join(notes)


# Check the parasitics
def check_spef(folder):
    path = folder / f"{DESIGN}.spef"
    if not path.is_file():
        raise ViewError(f"{path.name} is missing")
    design = None
    nets = 0
    with path.open(errors="replace") as stream:
        for line in stream:
            words = line.split()
            if len(words) > 1 and words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words and words[0] == "*D_NET":
                nets += 1
    if design != DESIGN:
        raise ViewError(f"{path.name} names design {design}")
    if nets == 0:
        raise ViewError(f"{path.name} holds no nets")
    return f"{nets} nets"


# Check the constraints
def check_sdc(folder):
    for name in MODE_SDC:
        read(folder / "sdc" / name)
    text = read(folder / f"{DESIGN}.sdc")
    clocks = re.findall(r"^create_clock\s+-name\s+(\S+)", text, re.M)
    if sorted(clocks) != ["core_clk", "reg_clk"]:
        raise ViewError(f"{DESIGN}.sdc creates clocks {clocks}")
    for command in ("set_input_delay", "set_output_delay", "set_driving_cell", "set_load"):
        if not re.search(rf"^{command}\s", text, re.M):
            raise ViewError(f"{DESIGN}.sdc has no {command}")
    return f"{' '.join(MODE_SDC)} as committed, and {DESIGN}.sdc of the database with both clocks"


# Check the layout
def check_gds(folder, size):
    path = folder / f"{DESIGN}.gds"
    if not path.is_file():
        raise ViewError(f"{path.name} is missing")
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        raise ViewError(f"{path.name} has top cells {tops}")
    box = layout.top_cell().dbbox()
    if box.empty() or box.width() <= 0:
        raise ViewError(f"{path.name} is empty")
    if size and (abs(box.width() - size[0]) > 0.01 or abs(box.height() - size[1]) > 0.01):
        raise ViewError(f"{path.name} measures {box.width():.3f} x {box.height():.3f} um, the LEF "
                        f"{size[0]} x {size[1]} um")
    return f"top cell {DESIGN}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells"


def main():
    folder = Path(sys.argv[1])
    tech_lef = Path(sys.argv[2])
    print(f"handoff-check: views in {folder}")
    failures = 0

    def run(view, check, *arguments):
        nonlocal failures
        try:
            result = check(*arguments)
        except ViewError as error:
            print(f"FAIL {view}: {error}", flush=True)
            failures += 1
            return None
        line = result[1] if isinstance(result, tuple) else result
        print(f"PASS {view}: {line}", flush=True)
        return result

    size = None
    result = run("netlist", check_netlist, folder)
    if result:
        ports = result[0]
        width = sum(bits for _, bits in ports.values())
        result = run("lef", check_lef, folder, width, tech_lef)
        size = result[0] if result else None
        run("liberty", check_liberty, folder, ports)
    else:
        print("FAIL lef: not checked, because the netlist gives no ports")
        print("FAIL liberty: not checked, because the netlist gives no ports")
        failures += 2
    run("spef", check_spef, folder)
    run("sdc", check_sdc, folder)
    run("gds", check_gds, folder, size)

    if failures:
        print(f"handoff-check: {failures} of 6 views failed")
        return 1
    print("handoff-check: every view passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
