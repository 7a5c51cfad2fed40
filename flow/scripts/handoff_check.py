#!/usr/bin/env python3
# Hand-off view check

import argparse
import csv
import re
import subprocess
import sys
import tempfile
from pathlib import Path

DESIGN = "malawi_tso"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
COMMITTED_SDC = ("func.sdc", "shift.sdc", "malawi_tso.sdc", "clocks.sdc", "ports.sdc", "crossings.sdc")

# Corners from slow to fast, with the kit's nominal supply of each
CORNERS = {"slow": 0.63, "typical": 0.70, "fast": 0.77}

# Modes written flat, with their core_clk period (ps) and scan_en value
MODES = {"func": (1000, 0), "shift": (10000, 1)}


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
    straps = {}
    for name, pin in pins:
        use = re.search(r"USE\s+(\w+)", pin)
        if name in SUPPLIES:
            if not use or use.group(1) != SUPPLIES[name]:
                raise ViewError(f"{name} is not USE {SUPPLIES[name]}")
            if "LAYER M9" not in pin:
                raise ViewError(f"{name} has no M9 shape")
            straps[name] = sorted((float(x0), float(x1)) for x0, x1 in re.findall(
                r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s*;", pin.split("LAYER M9")[1]))
        elif "RECT" not in pin:
            raise ViewError(f"pin {name} has no shape")
        else:
            signal_pins += 1
    missing = set(SUPPLIES) - {name for name, _ in pins}
    if missing:
        raise ViewError(f"no supply pin {' '.join(sorted(missing))}")
    if signal_pins != width:
        raise ViewError(f"{signal_pins} signal pins, but the netlist has {width} port bits")

    grid = check_straps(straps, float(size.group(1)))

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
            f"macro {size.group(1)} x {size.group(2)} um, {signal_pins} signal pins, {grid}, "
            f"blocked on {' '.join(layers)}")


# Check that both copies land on one supply grid
# Every strap of a net must have one width and one pitch, and the nets must alternate at half that pitch, so
# that the mirrored copy, which reverses their order across the width, fits the same chip grid.
def check_straps(straps, width):
    pitches = set()
    widths = set()
    for name in SUPPLIES:
        boxes = straps.get(name, [])
        if len(boxes) < 2:
            raise ViewError(f"{name} has {len(boxes)} M9 straps, too few to give a pitch")
        widths |= {round(x1 - x0, 3) for x0, x1 in boxes}
        pitches |= {round(b[0] - a[0], 3) for a, b in zip(boxes, boxes[1:])}
    problems = []
    if len(widths) != 1 or len(pitches) != 1:
        problems.append(f"the M9 straps have widths {sorted(widths)} and pitches {sorted(pitches)} um, not one of each")
    pitch = min(pitches)
    offset = round((straps["VDD"][0][0] - straps["VSS"][0][0]) % pitch, 3)
    if abs(offset - pitch / 2) > 0.001:
        problems.append(f"VDD straps lie {offset} um east of VSS at a pitch of {pitch} um, not half a pitch, "
                        f"so the mirrored copy cannot share the chip's grid")
    if problems:
        raise ViewError("; ".join(problems))

    # Find where a mirrored copy's origin falls on the grid, against an R0 copy at 0
    centre = (straps["VSS"][0][0] + straps["VSS"][0][1]) / 2
    shift = round((2 * centre - width) % pitch, 3)
    return (f"VDD {len(straps['VDD'])} and VSS {len(straps['VSS'])} straps on M9, {min(widths)} um wide at "
            f"{pitch} um with VDD {offset} um east of VSS, mirrored copy's origin {shift} um mod {pitch} from an R0 copy's")


# Follow the pin order on one copy
def order_edges(orient, rows, boxes, width, height, pin_order):
    # Find each pin on its edge
    edges = {}
    for edge, order, port in rows:
        if (orient, port) not in boxes:
            raise ViewError(f"{port} of {pin_order} has no pin in the LEF")
        x0, y0, x1, y1 = boxes[orient, port]
        side = "east" if orient == "MY" and edge == "west" else edge
        touches = {"north": y1 == height, "south": y0 == 0, "west": x0 == 0, "east": x1 == width}
        if not touches[side]:
            raise ViewError(f"{port} is not on the {side} edge ({x0} {y0} {x1} {y1} in DBU)")
        along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
        edges.setdefault((edge, side), []).append((order, along, port))

    # Follow each edge's order
    for (edge, side), pins in sorted(edges.items()):
        pins.sort()
        falling = orient == "MY" and edge in ("north", "south")
        for (_, first, first_port), (_, second, second_port) in zip(pins, pins[1:]):
            if (second < first) if falling else (second > first):
                continue
            heading = "east to west" if falling else ("west to east" if side in ("north", "south")
                                                      else "south to north")
            raise ViewError(f"{second_port} does not follow {first_port} {heading} on the {side} edge")
    return ", ".join(f"{len(pins)} {side}" for (edge, side), pins in sorted(edges.items()))


# Check the pin order in both orientations
# The block is placed once as it is (R0) and once mirrored about the vertical axis (MY), and each pin is
# found where the tool puts it. On the mirrored copy the north and south orders run east to west, and the
# west edge's pins stand on the east edge in the same order.
def check_order(folder, tech_lef, pin_order):
    rows = []
    with open(pin_order) as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            rows.append((row["edge"], int(row["order"]), row["port"]))
    if not rows:
        raise ViewError(f"{pin_order} lists no pins")

    placed = openroad(f"read_lef {tech_lef}\nread_lef {(folder / f'{DESIGN}.lef').resolve()}\n"
                      f"set db [ord::get_db]\n"
                      f"set master [$db findMaster {DESIGN}]\n"
                      f"set top [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] top]\n"
                      f"puts \"size [$master getWidth] [$master getHeight]\"\n"
                      f"foreach orient {{R0 MY}} {{\n"
                      f"  set inst [odb::dbInst_create $top $master copy_$orient]\n"
                      f"  $inst setOrient $orient\n"
                      f"  $inst setLocation 0 0\n"
                      f"  foreach iterm [$inst getITerms] {{\n"
                      f"    set box [$iterm getBBox]\n"
                      f"    puts \"pin $orient [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]\"\n"
                      f"  }}\n"
                      f"}}\n")
    size = re.search(r"^size (\d+) (\d+)$", placed, re.M)
    if not size:
        raise ViewError("openroad gives no size for the placed block")
    width, height = int(size.group(1)), int(size.group(2))
    boxes = {}
    for orient, name, *box in re.findall(r"^pin (R0|MY) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", placed, re.M):
        boxes[orient, name] = [int(value) for value in box]

    # Each orientation reports its first fault
    notes = []
    problems = []
    for orient in ("R0", "MY"):
        try:
            notes.append(f"{orient} {order_edges(orient, rows, boxes, width, height, pin_order)}")
        except ViewError as error:
            problems.append(f"{orient}: {error}")
    if problems:
        raise ViewError("; ".join(problems))
    extra = {name for orient, name in boxes if orient == "R0"} - {port for _, _, port in rows} - set(SUPPLIES)
    if extra:
        raise ViewError(f"LEF pins not in {pin_order}: {' '.join(sorted(extra)[:3])}")
    return (f"{len(rows)} pins in the order of {pin_order}; " + "; ".join(notes) +
            "; north and south run east to west on MY")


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
    for corner, voltage in CORNERS.items():
        text = read(folder / f"{DESIGN}_{corner}.lib")
        if not re.search(rf"^library\s*\(\s*\"?{DESIGN}_{corner}\"?\s*\)", text, re.M):
            raise ViewError(f"{DESIGN}_{corner}.lib is not library {DESIGN}_{corner}")
        nominal = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.M)
        if not nominal or abs(float(nominal.group(1)) - voltage) > 0.001:
            found = nominal.group(1) if nominal else "none"
            raise ViewError(f"{DESIGN}_{corner}.lib has nominal voltage {found}, not the {corner} corner's {voltage}")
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

        # Read the clock tree path of core_clk
        tree = {}
        clock = re.search(r"pin\(\"?core_clk\"?\)\s*\{(.*?)\n    \}", text, re.S)
        for kind in ("min", "max"):
            path = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\)\s*\{{\s*"
                             rf"values\(\"([\d.]+)\"\)", clock.group(1) if clock else "")
            if not path:
                raise ViewError(f"{DESIGN}_{corner}.lib gives core_clk no {kind} clock tree path")
            tree[kind] = float(path.group(1))
        notes.append(f"{corner} at {voltage} V {arcs['setup_rising']} setup, {arcs['hold_rising']} hold and "
                     f"{arcs['rising_edge']} output arcs, longest output {worst_output[corner]:.1f} ps, "
                     f"core_clk tree {tree['min']:.1f} to {tree['max']:.1f} ps")

    # Catch a model written with another corner's libraries loaded
    order = list(CORNERS)
    for slower, faster in zip(order, order[1:]):
        if worst_output[faster] >= worst_output[slower]:
            raise ViewError(f"the {faster} model's longest output delay ({worst_output[faster]:.1f} ps) is not "
                            f"shorter than the {slower} model's ({worst_output[slower]:.1f} ps)")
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
# Every problem of every file is listed, so that one spoiled file shows each check that it breaks.
def check_sdc(folder):
    for name in COMMITTED_SDC:
        read(folder / "sdc" / name)
    notes = []
    problems = []
    for mode, (period, scan_enable) in {"flow": (1000, None), **MODES}.items():
        name = f"{DESIGN}.sdc" if mode == "flow" else f"{DESIGN}_{mode}.sdc"
        text = read(folder / name)
        if re.search(r"^\s*source\s", text, re.M):
            problems.append(f"{name} sources another file, so it is not flat")
        clocks = dict(re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text, re.M))
        if sorted(clocks) != ["core_clk", "reg_clk"]:
            problems.append(f"{name} creates clocks {sorted(clocks)}")
        elif float(clocks["core_clk"]) != period:
            problems.append(f"{name} gives core_clk a period of {clocks['core_clk']} ps, not the {mode} mode's {period}")
        case = re.findall(r"^set_case_analysis\s+(\d)\s+\[get_ports \{?scan_en\}?\]", text, re.M)
        if case != ([] if scan_enable is None else [str(scan_enable)]):
            problems.append(f"{name} holds scan_en at {case or 'nothing'}, which is not the {mode} mode")
        for command in ("set_input_delay", "set_output_delay", "set_driving_cell", "set_load", "set_timing_derate"):
            if not re.search(rf"^{command}\s", text, re.M):
                problems.append(f"{name} has no {command}")

        # Budgets must count from the mean clock arrival
        delays = re.findall(r"^set_(?:input|output)_delay\s.*", text, re.M)
        referenced = sum("-reference_pin" in delay for delay in delays)
        if referenced != len(delays):
            problems.append(f"{name}: {len(delays) - referenced} of {len(delays)} port delays have no reference pin "
                            f"at the mean clock arrival")
        notes.append(f"{name} {mode} mode, {len(delays)} port delays")
    if problems:
        raise ViewError("; ".join(problems))
    return f"{' '.join(COMMITTED_SDC)} as committed; flat " + ", ".join(notes)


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


# Check that the ECO revision keeps the base's outline and pins
def check_eco(folder, base):
    if not (base / "source.txt").is_file():
        raise ViewError(f"no base views in {base} to compare with, run make handoff first")
    abstracts = {}
    for name, where in (("ECO", folder), ("base", base)):
        text = read(where / f"{DESIGN}.lef")
        size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, re.M)
        pins = {pin: " ".join(body.split())
                for pin, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)}
        abstracts[name] = (size.group(1) if size else None, pins)
    (size, pins), (base_size, base_pins) = abstracts["ECO"], abstracts["base"]
    if size != base_size:
        raise ViewError(f"the ECO abstract measures {size}, the base's {base_size}")
    if set(pins) != set(base_pins):
        changed = sorted(set(pins) ^ set(base_pins))
        raise ViewError(f"the ECO abstract and the base's have different pins: {' '.join(changed[:3])}")
    moved = sorted(pin for pin in pins if pins[pin] != base_pins[pin])
    if moved:
        raise ViewError(f"{len(moved)} pins differ in shape or place from the base's: {' '.join(moved[:3])}")
    return f"size {size} um and all {len(pins)} pins as in {base}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("tech_lef", type=Path)
    parser.add_argument("pin_order", type=Path)
    parser.add_argument("--base", type=Path, help="the base revision's views, which an ECO's must match")
    arguments = parser.parse_args()
    folder = arguments.folder
    print(f"handoff-check: views in {folder}", flush=True)
    checked = 0
    failures = 0

    def run(view, check, *values):
        nonlocal checked, failures
        checked += 1
        try:
            result = check(*values)
        except ViewError as error:
            print(f"FAIL {view}: {error}", flush=True)
            failures += 1
            return None
        line = result[1] if isinstance(result, tuple) else result
        print(f"PASS {view}: {line}", flush=True)
        return result

    def skip(view, reason):
        nonlocal checked, failures
        checked += 1
        failures += 1
        print(f"FAIL {view}: not checked, because {reason}", flush=True)

    size = None
    result = run("netlist", check_netlist, folder)
    if result:
        ports = result[0]
        width = sum(bits for _, bits in ports.values())
        result = run("lef", check_lef, folder, width, arguments.tech_lef)
        size = result[0] if result else None
        run("liberty", check_liberty, folder, ports)
    else:
        skip("lef", "the netlist gives no ports")
        skip("liberty", "the netlist gives no ports")
    run("order", check_order, folder, arguments.tech_lef, arguments.pin_order)
    run("spef", check_spef, folder)
    run("sdc", check_sdc, folder)
    run("gds", check_gds, folder, size)
    if arguments.base:
        run("eco", check_eco, folder, arguments.base)

    if failures:
        print(f"handoff-check: {failures} of {checked} views failed")
        return 1
    print(f"handoff-check: all {checked} views passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
