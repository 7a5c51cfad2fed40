#!/usr/bin/env python3
"""ECO cone patch from a resynthesised netlist"""

import argparse
import glob
import gzip
import hashlib
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# Signatures with fewer ones or zeros than this are not matched, because rare functions collide
ENTROPY = 64
SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]+_$|\$_[A-Z0-9]+_$")

TOKEN = re.compile(r"\(\*.*?\*\)|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S",
                   re.S)


# Liberty cell functions
def read_liberty(paths):
    """Output functions and input pins of every cell; sequential and macro outputs have no function."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            sequential = re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("\n    }")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = compile(f"lambda {', '.join(names) or 'unused=0'}: ({expression}) & MASK", "<liberty>", "eval")
    return names, eval(code, {"MASK": MASK})


# Gate-level Verilog, flattened
class Netlist:
    def __init__(self):
        self.insts = {}          # name -> (cell, {pin: net})
        self.ports = {}          # name -> direction

    def driver_map(self, library):
        drivers = {}
        for name, (cell, pins) in self.insts.items():
            info = library.get(cell)
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = info["pins"].get(pin, ("input", None))[0] if info else "input"
                if direction == "output":
                    drivers[net] = (name, pin)
        return drivers


def parse_modules(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("(*", "//", "/*"))]
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        name = clean(tokens[index + 1])
        index += 2
        module = {"ports": {}, "widths": {}, "insts": []}
        while tokens[index] != ";":
            index += 1
        index += 1
        while tokens[index] != "endmodule":
            word = tokens[index]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if tokens[index] == "[":
                    width = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while True:
                    net = clean(tokens[index])
                    if width:
                        module["widths"][net] = width
                    if word != "wire":
                        module["ports"][net] = word
                    index += 1
                    if tokens[index] == ",":
                        index += 1
                        continue
                    break
                index += 1
            elif word == "assign":
                lhs_end = tokens.index("=", index)
                end = tokens.index(";", index)
                module["insts"].append(("$assign", f"$assign{index}",
                                        {"Y": tokens[index + 1:lhs_end], "A": tokens[lhs_end + 1:end]}))
                index = end + 1
            else:
                cell = clean(word)
                inst = clean(tokens[index + 1])
                index += 2
                if tokens[index] == "#":
                    raise SystemExit(f"cone_patch: parameters on {inst} are not supported")
                assert tokens[index] == "(", (cell, inst, tokens[index])
                index += 1
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    assert tokens[index] == ".", tokens[index:index + 5]
                    pin = clean(tokens[index + 1])
                    assert tokens[index + 2] == "("
                    depth = 1
                    end = index + 3
                    while depth:
                        depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                        end += 1
                    pins[pin] = tokens[index + 3:end - 1]
                    index = end
                index += 2
                module["insts"].append((cell, inst, pins))
        modules[name] = module
        index += 1
    return modules


def clean(token):
    return token[1:] if token.startswith("\\") else token


def expand(expression, widths):
    """Bits of a connection, most significant first; constants become '1'b0' and '1'b1'."""
    bits = []
    index = 0
    tokens = [token for token in expression if token not in ("{", "}")]
    while index < len(tokens):
        token = tokens[index]
        if token == ",":
            index += 1
            continue
        if re.match(r"\d+'[bhd]", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0"), base)
            bits += [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
            index += 1
            continue
        name = clean(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            high = int(tokens[index + 2])
            if tokens[index + 3] == ":":
                low = int(tokens[index + 4])
                index += 6
            else:
                low = high
                index += 4
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            continue
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            bits.append(name)
        index += 1
    return bits


def flatten(modules, top, library):
    netlist = Netlist()

    def walk(module_name, prefix, bindings):
        module = modules[module_name]
        widths = module["widths"]

        def net_of(bit):
            if bit.startswith("1'b"):
                return bit
            return bindings.get(bit, prefix + bit)

        for cell, inst, pins in module["insts"]:
            if cell in modules:
                child = modules[cell]
                child_bindings = {}
                for pin, expression in pins.items():
                    outer = [net_of(bit) for bit in expand(expression, widths)]
                    inner = expand([pin], child["widths"])
                    if len(outer) != len(inner):
                        raise SystemExit(f"cone_patch: {inst}.{pin} has {len(outer)} bits for {len(inner)}")
                    child_bindings.update(zip(inner, outer))
                walk(cell, prefix + inst + "/", child_bindings)
                continue
            if cell == "$assign":
                left = [net_of(bit) for bit in expand(pins["Y"], widths)]
                right = [net_of(bit) for bit in expand(pins["A"], widths)]
                for number, (target, source) in enumerate(zip(left, right)):
                    netlist.insts[f"{prefix}{inst}_{number}"] = ("$buf", {"A": source, "Y": target})
                continue
            connections = {}
            for pin, expression in pins.items():
                bits = expand(expression, widths)
                connections[pin] = net_of(bits[0]) if bits else None
            netlist.insts[prefix + inst] = (cell, connections)

    for port, direction in modules[top]["ports"].items():
        for bit in expand([port], modules[top]["widths"]):
            netlist.ports[bit] = direction
    walk(top, "", {})
    return netlist


# Random simulation
def register_key(name):
    """A register's name without the cell type that synthesis appends, which follows the logic around it."""
    return SUFFIX.sub("", name)


def leaf_value(name):
    name = register_key(name)
    seed = hashlib.sha256(name.encode()).digest()
    value = 0
    counter = 0
    while value.bit_length() < WIDTH:
        value = (value << 256) | int.from_bytes(hashlib.sha256(seed + counter.to_bytes(4, "big")).digest(), "big")
        counter += 1
    return value & MASK


class Simulator:
    def __init__(self, netlist, library, functions, leaves=None):
        self.leaves = leaves or {}
        self.netlist = netlist
        self.library = library
        self.functions = functions
        self.drivers = netlist.driver_map(library)
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.new_support = {}

    def is_register(self, inst):
        cell = self.netlist.insts[inst][0]
        info = self.library.get(cell)
        return info is not None and info["sequential"]

    def output_value(self, inst, pin):
        cell, pins = self.netlist.insts[inst]
        if cell == "$buf":
            return self.value(pins["A"])
        info = self.library.get(cell)
        if info is None:
            raise SystemExit(f"cone_patch: no Liberty cell {cell} for {inst}")
        function = info["pins"][pin][1]
        if info["sequential"] or function is None:
            # Registers and macros are leaves: Q carries the register's value and QN its inverse
            name = self.leaves.get(register_key(inst), inst) if info["sequential"] else f"{inst}/{pin}"
            if isinstance(name, int):
                base = name
            else:
                base = leaf_value(name)
            if function and "IQN" in function or (function is None and pin.endswith("N") and info["sequential"]):
                return ~base & MASK
            return base
        names, evaluate = self.functions[function]
        return evaluate(*[self.value(pins.get(name)) for name in names])

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(top)
            if driver is None:
                self.values[top] = leaf_value(top) if top is not None else 0
                stack.pop()
                continue
            inst, pin = driver
            cell, pins = self.netlist.insts[inst]
            pending = []
            info = self.library.get(cell)
            if cell == "$buf":
                needed = [pins["A"]]
            elif info is None or info["sequential"] or info["pins"][pin][1] is None:
                needed = []
            else:
                needed = [pins.get(name) for name in self.functions[info["pins"][pin][1]][0]]
            for source in needed:
                if source not in self.values and source is not None:
                    pending.append(source)
            if pending:
                stack.extend(pending)
                continue
            self.values[top] = self.output_value(inst, pin)
            stack.pop()
        return self.values[net]

    def inputs_of(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return []
        inst, pin = driver
        cell, pins = self.netlist.insts[inst]
        if cell == "$buf":
            return [pins["A"]]
        info = self.library[cell]
        if info["sequential"] or info["pins"][pin][1] is None:
            return []
        return [pins.get(name) for name in self.functions[info["pins"][pin][1]][0]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesised netlist of the ECO revision")
    parser.add_argument("--db", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", required=True, help="glob of the Liberty files")
    parser.add_argument("--scope", default="u_cutter/", help="instance prefix of the changed unit")
    parser.add_argument("--tcl")
    parser.add_argument("--report")
    parser.add_argument("--check", action="store_true",
                        help="only compare the registers' next states, which must all match after the patch")
    parser.add_argument("--limit", type=int, default=300)
    args = parser.parse_args()

    print("cone_patch: reading Liberty", flush=True)
    library = read_liberty(sorted(glob.glob(args.liberty)))
    functions = {}
    for info in library.values():
        for _, function in info["pins"].values():
            if function and function not in functions:
                functions[function] = compile_function(function)

    print(f"cone_patch: reading {args.new} and {args.db}", flush=True)
    new_modules = parse_modules(args.new)
    new_top = next(name for name, module in new_modules.items()
                   if not any(cell == name for other in new_modules.values() for cell, _, _ in other["insts"]))
    new = flatten(new_modules, new_top, library)
    db_modules = parse_modules(args.db)
    db = flatten(db_modules, next(iter(db_modules)), library)
    print(f"cone_patch: {len(new.insts)} cells in the new netlist, {len(db.insts)} in the database", flush=True)

    new_sim = Simulator(new, library, functions)
    db_sim = Simulator(db, library, functions)

    # Pair the registers by name
    new_registers = {register_key(inst): inst for inst in new.insts if new_sim.is_register(inst)}
    db_registers = {register_key(inst): inst for inst in db.insts if db_sim.is_register(inst)}
    added = sorted(new_registers[key] for key in set(new_registers) - set(db_registers))
    print(f"cone_patch: {len(new_registers)} registers in the new netlist, {len(added)} of them new: "
          f"{', '.join(added[:8])}", flush=True)
    if len(added) > 20:
        raise SystemExit("cone_patch: too many registers without a match in the database; the netlists differ in naming")

    # Pair a new register with a database register that synthesis merged it with in the base
    # The pair loads the same next state, each holding its own value, so the new one's next state is compared with
    # its own value taken as the candidate's (pkt_payload[0] against pkt_outer_payload[0]).
    db_by_d = defaultdict(list)
    for key, inst in db_registers.items():
        net = db.insts[inst][1].get("D")
        if net is not None and inst.startswith(args.scope):
            db_by_d[key].append(net)
    aliases = {}
    for inst in list(added):
        net = new.insts[inst][1].get("D")
        if net is None:
            continue
        key = register_key(inst)
        low = Simulator(new, library, functions, {key: 0}).value(net)
        high = Simulator(new, library, functions, {key: MASK}).value(net)
        for other, nets in db_by_d.items():
            if db_sim.value(nets[0]) == low ^ ((low ^ high) & leaf_value(other)):
                aliases[key] = other
                print(f"cone_patch: register {inst} is {db_registers[other]} in the database", flush=True)
                added.remove(inst)
                break
    if aliases:
        new_sim = Simulator(new, library, functions, aliases)

    # Mark the nets that depend on a new register, which the database cannot hold
    new_leaves = set()
    for net, (inst, _) in new_sim.drivers.items():
        if inst in added:
            new_leaves.add(net)

    support = {}

    def depends_on_new(net):
        stack = [net]
        order = []
        while stack:
            top = stack.pop()
            if top in support or top is None:
                continue
            order.append(top)
            stack.extend(source for source in new_sim.inputs_of(top) if source not in support)
        for top in reversed(order):
            if top in support:
                continue
            support[top] = top in new_leaves or any(support.get(source, False)
                                                     for source in new_sim.inputs_of(top) if source is not None)
        return support[net]

    # Index the database's nets by signature
    print("cone_patch: simulating the database", flush=True)
    index = {}
    for net in db_sim.drivers:
        signature = db_sim.value(net)
        ones = bin(signature).count("1")
        if ENTROPY <= ones <= WIDTH - ENTROPY:
            current = index.get(signature)
            if current is None or (not current.startswith(args.scope) and net.startswith(args.scope)):
                index[signature] = net
    constants = {}
    for name, (cell, pins) in db.insts.items():
        info = library.get(cell)
        if info and not info["sequential"]:
            for pin, (direction, function) in info["pins"].items():
                if direction == "output" and function in ("0", "1") and pins.get(pin):
                    constants.setdefault(function, pins[pin])

    # Find the registers whose next state changes
    print("cone_patch: comparing the registers' next states", flush=True)
    changed = []
    for key in sorted(set(new_registers) & set(db_registers)):
        new_d = new.insts[new_registers[key]][1].get("D")
        db_d = db.insts[db_registers[key]][1].get("D")
        if new_d is None or db_d is None:
            continue
        if depends_on_new(new_d) or new_sim.value(new_d) != db_sim.value(db_d):
            changed.append(key)
    print(f"cone_patch: {len(changed)} registers change: {', '.join(changed)}", flush=True)
    if args.check:
        if changed or added:
            print(f"cone_patch: FAIL {len(changed)} registers load another next state than the new netlist's, "
                  f"and {len(added)} are missing")
            return 1
        print(f"cone_patch: PASS all {len(new_registers)} registers load the new netlist's next state")
        return 0

    created = {}
    mapped = {}

    # Copy each changed register's fan-in cone, down to nets that the database already holds
    lines = []
    copies = []

    def db_net_for(net):
        if net in mapped:
            return mapped[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in mapped:
                stack.pop()
                continue
            if top.startswith("1'b"):
                mapped[top] = ("db", constants[top[-1]])
                stack.pop()
                continue
            if not depends_on_new(top):
                signature = new_sim.value(top)
                if signature in index:
                    mapped[top] = ("db", index[signature])
                    stack.pop()
                    continue
                if signature in (0, MASK) and new_sim.drivers.get(top) and not new_sim.inputs_of(top):
                    mapped[top] = ("db", constants["1" if signature else "0"])
                    stack.pop()
                    continue
            driver = new_sim.drivers.get(top)
            if driver is None:
                raise SystemExit(f"cone_patch: net {top} has no driver and no match in the database")
            inst, _ = driver
            cell, pins = new.insts[inst]
            if library[cell]["sequential"]:
                sources = [pins.get("D")]
            else:
                sources = [pins[pin] for pin, (direction, _) in library[cell]["pins"].items()
                           if direction == "input" and pins.get(pin) is not None]
            pending = [source for source in sources if source not in mapped]
            if pending and not library[cell]["sequential"]:
                stack.extend(pending)
                continue
            if inst not in created:
                created[inst] = f"eco_{len(created) + 1}" if not library[cell]["sequential"] else inst
                copies.append(inst)
            for pin, net_name in pins.items():
                if net_name is not None and library[cell]["pins"].get(pin, ("input",))[0] == "output":
                    mapped[net_name] = ("new", f"eco_net_{created[inst]}_{pin}".replace("/", "_"))
            stack.pop()
            if library[cell]["sequential"]:
                stack.extend(source for source in sources if source not in mapped)
        return mapped[net]

    # Create a new register only where a changed cone reads it
    # A register that synthesis merged with another in the base (pkt_payload[0] with pkt_outer_payload[0]) is
    # new by name but read by nothing that changes, so it is left out.
    for key in changed:
        db_net_for(new.insts[new_registers[key]][1]["D"])
    for inst in added:
        if inst not in created:
            print(f"cone_patch: register {inst} is read by no changed cone and is left out", flush=True)

    # Write the edit as odb commands
    lines.append("# Generated by eco/cone_patch.py; do not edit")
    new_nets = sorted({target for kind, target in mapped.values() if kind == "new"})
    for net in new_nets:
        lines.append(f"tso_eco_net {{{net}}}")
    for inst in copies:
        cell, pins = new.insts[inst]
        name = created[inst]
        connections = []
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            direction = library[cell]["pins"].get(pin, ("input",))[0]
            if library[cell]["sequential"] and pin not in ("D",) and direction == "input":
                continue
            kind, target = mapped.get(net, (None, None))
            if kind is None:
                continue
            connections.append(f"{pin} {{{target}}}")
        kind = "register" if library[cell]["sequential"] else "cell"
        lines.append(f"tso_eco_{kind} {{{name}}} {cell} {{{' '.join(connections)}}}")
    for key in changed:
        kind, target = mapped[new.insts[new_registers[key]][1]["D"]]
        lines.append(f"tso_eco_reconnect {{{db_registers[key]}}} D {{{target}}}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    cells = sum(1 for inst in copies if not library[new.insts[inst][0]]["sequential"])
    registers = len(copies) - cells
    report = [f"registers changed {len(changed)}", f"registers added {registers}", f"cells added {cells}",
              f"nets added {len(new_nets)}"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n" + "\n".join(f"changed {key}" for key in changed) + "\n")
    for line in report:
        print(f"cone_patch: {line}")
    if cells + registers > args.limit:
        print(f"cone_patch: FAIL {cells + registers} instances added, over the limit of {args.limit}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
