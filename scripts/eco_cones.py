#!/usr/bin/env python3
"""Functional patch of a routed database from two synthesized netlists.

The base netlist is the one that the database was built from, the new one
comes from the patched RTL. Every register, clock gate, macro and port keeps
its name in both. An endpoint (a register or clock-gate input, a macro
input, an output port) has changed when it is new, when a new register is
in front of it, or when the two netlists give it different
values in a random simulation of both from the same register and port
values. Synthesis restructures logic far from the change, so a structural
comparison alone would copy most of the design. The cones of the changed
endpoints are copied from the new netlist and written as a Tcl patch for
flow/eco_functional.tcl. Equivalence of the final netlist with the patched
RTL is proved by sign-off, which catches a change that the simulation
missed.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import Counter, defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")
STRENGTH = re.compile(r"^(.*?)(x\d+(p\d+)?f?|xp\d+)?_ASAP7_75t_\w+$")


def read_directions(lef_paths):
    """Pin directions of every cell in the LEF files, {cell: {pin: dir}}"""
    cells = defaultdict(dict)
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    cells[macro][pin] = words[1].rstrip(";").lower()
                    cells[macro][pin.split("[")[0]] = cells[macro][pin]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not cells:
        sys.exit("eco_cones: FAIL, no cell found in the LEF files")
    return cells


def python_expression(text):
    """A Liberty function as a Python expression over v (pins) and m (all ones)"""
    words = re.findall(r"[A-Za-z_]\w*|[01]|[()!*+^&|']", text)
    position = 0

    def operand():
        nonlocal position
        word = words[position]
        position += 1
        if word == "!":
            return f"(m ^ {operand()})"
        if word == "(":
            inner = either()
            position += 1
            result = f"({inner})"
        elif word == "1":
            result = "m"
        elif word == "0":
            result = "0"
        else:
            result = f"v['{word}']"
        while position < len(words) and words[position] == "'":
            position += 1
            result = f"(m ^ {result})"
        return result

    def both():
        nonlocal position
        result = operand()
        while position < len(words) and (words[position] in "*&" or words[position] not in ")+|^"):
            if words[position] in "*&":
                position += 1
            result = f"({result} & {operand()})"
        return result

    def exclusive():
        nonlocal position
        result = both()
        while position < len(words) and words[position] == "^":
            position += 1
            result = f"({result} ^ {both()})"
        return result

    def either():
        nonlocal position
        result = exclusive()
        while position < len(words) and words[position] in "+|":
            position += 1
            result = f"({result} | {exclusive()})"
        return result

    return either()


def read_functions(liberty_paths):
    """Output functions of the combinational cells, {cell: {pin: code}}"""
    functions = defaultdict(dict)
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    expression = python_expression(match.group(1))
                    functions[cell][pin] = compile(expression, f"{cell}.{pin}", "eval")
    if not functions:
        sys.exit("eco_cones: FAIL, no cell function found in the Liberty files")
    return functions


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("\\"):
            word = word[1:].rstrip()
        yield word


def parse_expression(words, position):
    """A connection: a net, a bit of a vector, a constant or a concatenation"""
    word = words[position]
    if word == "{":
        items = []
        position += 1
        while words[position] != "}":
            if words[position] == ",":
                position += 1
                continue
            item, position = parse_expression(words, position)
            items.extend(item)
        return items, position + 1
    if "'" in word:
        width, value = word.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0]]
        number = int(value[1:], base)
        return [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    if position + 1 < len(words) and words[position + 1] == "[":
        index = words[position + 2]
        if words[position + 3] != "]":
            raise ValueError(f"part select of {word} is not handled")
        return [f"{word}[{index}]"], position + 4
    return [word], position + 1


def parse_netlist(path):
    """{module: (ports {name: (direction, width)}, instances [(cell, name, {pin: [nets]})])}"""
    words = list(tokens(open(path).read()))
    modules = {}
    position = 0
    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        name = words[position + 1]
        ports = {}
        instances = []
        position = words.index(";", position) + 1
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                end = words.index(";", position)
                width = 1
                items = words[position + 1:end]
                if items and items[0] == "[":
                    width = abs(int(items[1]) - int(items[3])) + 1
                    items = items[5:]
                if word != "wire":
                    for item in items:
                        if item != ",":
                            ports[item] = (word, width)
                position = end + 1
                continue
            if word == "assign":
                raise ValueError(f"{path}: assign statements are not handled")
            cell, instance = word, words[position + 1]
            position += 2
            if words[position] != "(":
                raise ValueError(f"{path}: unparsed statement at {cell} {instance}")
            position += 1
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    raise ValueError(f"{path}: positional connection in {instance}")
                pin = words[position + 1]
                if words[position + 2] != "(":
                    raise ValueError(f"{path}: unparsed pin {pin} of {instance}")
                position += 3
                if words[position] == ")":
                    nets = []
                else:
                    nets, position = parse_expression(words, position)
                if words[position] != ")":
                    raise ValueError(f"{path}: unparsed connection of {instance}.{pin}")
                pins[pin] = nets
                position += 1
            if words[position + 1] != ";":
                raise ValueError(f"{path}: missing ; after {instance}")
            position += 2
            instances.append((cell, instance, pins))
        modules[name] = (ports, instances)
        position += 1
    return modules


class Netlist:
    """The top flattened to cells, with each net's driver and loads"""

    def __init__(self, path, top, directions):
        modules = parse_netlist(path)
        self.ports = modules[top][0]
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for port, (direction, width) in self.ports.items():
            bits = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        self.flatten(modules, top, "", {}, directions)

    def flatten(self, modules, module, prefix, binding, directions):
        for cell, instance, pins in modules[module][1]:
            name = prefix + instance
            if cell in modules:
                ports = modules[cell][0]
                inner = {}
                for pin, nets in pins.items():
                    width = ports[pin][1]
                    bits = [pin] if width == 1 else [f"{pin}[{width - 1 - i}]" for i in range(width)]
                    for bit, net in zip(bits, nets):
                        inner[bit] = binding.get(net, net)
                self.flatten(modules, cell, name + "/", inner, directions)
                continue
            if cell not in directions:
                raise ValueError(f"no LEF for cell {cell} of {name}")
            connections = {}
            for pin, nets in pins.items():
                if len(nets) == 1:
                    keys = [pin]
                else:
                    keys = [f"{pin}[{len(nets) - 1 - i}]" for i in range(len(nets))]
                for key, net in zip(keys, nets):
                    if net.startswith("const:"):
                        connections[key] = net
                        continue
                    if prefix and net not in binding:
                        net = prefix + net
                    else:
                        net = binding.get(net, net)
                    connections[key] = net
                    base = key.split("[")[0]
                    if directions[cell].get(base) == "output":
                        if net in self.driver and self.driver[net] != (name, key):
                            raise ValueError(f"net {net} has two drivers")
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))
            self.cells[name] = (cell, connections)

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def is_boundary(self, name):
        """Registers, clock gates and macros, and the cells of kept modules
        (the reset synchronizers), which are never copied"""
        return "/" in name or self.is_sequential(name)


def cell_class(cell):
    match = STRENGTH.match(cell)
    return match.group(1) if match else cell


def simulate(netlist, directions, functions, patterns, ports=None):
    """Values of every net over the given number of random patterns, as
    integers with one bit a pattern. A register output or input port takes
    the same values in both netlists, drawn from its name, unless ports
    gives an input port its values."""
    mask = (1 << patterns) - 1
    values = {}

    def leaf(net):
        if net.startswith("const:"):
            return mask if net.endswith("1") else 0
        source = netlist.driver.get(net)
        if source is None:
            return 0
        if source[0] == "port" and ports and source[1] in ports:
            return ports[source[1]]
        if source[0] == "port" or netlist.is_sequential(source[0]):
            seed = hashlib.sha256(repr(source).encode()).digest()
            return int.from_bytes(hashlib.shake_256(seed).digest(patterns // 8), "little")
        cell = netlist.cells[source[0]][0]
        if cell.startswith("TIEHI"):
            return mask
        if cell.startswith("TIELO"):
            return 0
        return None

    for start in list(netlist.driver):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            found = leaf(net)
            if found is not None:
                values[net] = found
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            cell, connections = netlist.cells[name]
            pending = [n for p, n in connections.items()
                       if directions[cell].get(p.split("[")[0]) != "output" and n not in values
                       and not n.startswith("const:")]
            if pending:
                stack.extend(pending)
                continue
            inputs = {p: (values[n] if not n.startswith("const:") else leaf(n)) for p, n in connections.items()
                      if directions[cell].get(p.split("[")[0]) != "output"}
            code = functions.get(cell, {}).get(pin)
            if code is None:
                raise ValueError(f"no function for {cell}.{pin}")
            values[net] = eval(code, {}, {"v": inputs, "m": mask}) & mask
            stack.pop()
    return values


def support(netlist, net, memo):
    """Registers and ports in front of a net"""
    if net in memo:
        return memo[net]
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current.startswith("const:"):
            continue
        seen.add(current)
        source = netlist.driver.get(current)
        if source is None:
            continue
        if source[0] == "port" or netlist.is_sequential(source[0]):
            found.add(source)
            continue
        cell, connections = netlist.cells[source[0]]
        stack.extend(n for p, n in connections.items() if n != current)
    memo[net] = frozenset(found)
    return memo[net]


def endpoints(netlist, directions):
    """(instance, pin, net) of every register, clock-gate and macro input and
    every output port"""
    for name, (cell, connections) in netlist.cells.items():
        if not netlist.is_sequential(name):
            continue
        for pin, net in connections.items():
            if directions[cell].get(pin.split("[")[0]) != "output":
                yield name, pin, net
    for port, (direction, width) in netlist.ports.items():
        if direction != "output":
            continue
        for bit in ([port] if width == 1 else [f"{port}[{b}]" for b in range(width)]):
            yield "port", bit, bit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="synthesized netlist of the database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=65536, help="random patterns, a multiple of 8")
    parser.add_argument("--top", default="dwb")
    parser.add_argument("--prefix", default="eco11_")
    parser.add_argument("--tcl", required=True, help="patch for flow/eco_functional.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    base = Netlist(args.base, args.top, directions)
    new = Netlist(args.new, args.top, directions)
    functions = read_functions(args.liberty)
    base_values = simulate(base, directions, functions, args.patterns)
    new_values = simulate(new, directions, functions, args.patterns)
    new_support = {}

    base_endpoints = {(name, pin): net for name, pin, net in endpoints(base, directions)}
    changed = []
    for name, pin, net in endpoints(new, directions):
        old = base_endpoints.get((name, pin))
        if old is None:
            changed.append((name, pin, net, "new"))
            continue
        if any(source[0] not in base.cells and source[0] != "port" for source in support(new, net, new_support)):
            changed.append((name, pin, net, "changed"))
        elif base_values.get(old, 0) != new_values.get(net, 0):
            changed.append((name, pin, net, "changed"))

    removed = sorted(name for name in base.cells if base.is_sequential(name) and name not in new.cells)
    if removed:
        sys.exit(f"eco_cones: FAIL, registers removed by the patch are not handled: {removed[:5]}")

    # New registers, clock gates and macros
    new_sequential = sorted(name for name in new.cells if new.is_sequential(name) and name not in base.cells)
    for name in new_sequential:
        cell = new.cells[name][0]
        if not cell.startswith("DFF"):
            sys.exit(f"eco_cones: FAIL, new sequential cell {name} ({cell}) is not a plain flop")

    # Cones of the changed endpoints, copied cell by cell
    cone = set()
    for name, pin, net, _ in changed:
        if name in new_sequential and pin == "CLK":
            continue
        stack = [net]
        while stack:
            net = stack.pop()
            source = new.driver.get(net)
            if source is None or source[0] == "port" or source[0] in cone:
                continue
            if new.is_boundary(source[0]):
                continue
            cone.add(source[0])
            cell, connections = new.cells[source[0]]
            for p, n in connections.items():
                if directions[cell].get(p.split("[")[0]) != "output" and not n.startswith("const:"):
                    stack.append(n)

    def reference(net):
        """A net of the patch: a new net inside the cone, else what drives it
        in the database"""
        if net.startswith("const:"):
            sys.exit(f"eco_cones: FAIL, constant {net} on a copied cell")
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"eco_cones: FAIL, undriven net {net}")
        if source[0] == "port":
            return f"port:{source[1]}"
        if source[0] in cone or source[0] in new_sequential:
            return args.prefix + net.replace("/", "_")
        return f"pin:{source[0]}:{source[1]}"

    def port_register(name):
        """1 for a new flop whose data comes from a port through copied gates"""
        stack = [new.cells[name][1]["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = new.driver.get(net)
            if source is None:
                continue
            if source[0] == "port":
                return 1
            if source[0] in cone:
                cell, connections = new.cells[source[0]]
                stack.extend(n for p, n in connections.items()
                             if directions[cell].get(p.split("[")[0]) != "output" and not n.startswith("const:"))
        return 0

    lines = [
        "# Generated by scripts/eco_cones.py from",
        f"#   base {args.base}",
        f"#   new  {args.new}",
        "# Do not edit: rebuild it instead.",
        "",
    ]
    for name in sorted(cone):
        cell, connections = new.cells[name]
        pins = " ".join(f"{p} {reference(n)}" for p, n in sorted(connections.items()))
        lines.append(f"eco_cell {cell} {{{args.prefix}{name.replace('/', '_')}}} {{{pins}}}")
    for name in new_sequential:
        cell, connections = new.cells[name]
        scan_cell = re.sub(r"^DFF([HL])QN", r"SDF\1", cell)
        clock = reference(connections["CLK"])
        data = reference(connections["D"])
        output = args.prefix + connections["QN"].replace("/", "_") if "QN" in connections else ""
        lines.append(f"eco_flop {scan_cell} {{{name}}} {{{data}}} {{{output}}} {{{clock}}} {port_register(name)}")
    for name, pin, net, kind in changed:
        if kind == "new" and name in new_sequential:
            continue
        if name == "port":
            sys.exit(f"eco_cones: FAIL, output port {pin} changed; not handled")
        lines.append(f"eco_rewire {{{name}}} {pin} {{{reference(net)}}}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    kinds = Counter(cell_class(new.cells[name][0]) for name in cone)
    with open(args.report, "w") as out:
        out.write(f"endpoints changed {sum(1 for c in changed if c[3] == 'changed')}, "
                  f"new {sum(1 for c in changed if c[3] == 'new')}\n")
        out.write(f"new flops {len(new_sequential)}\n")
        out.write(f"cone cells {len(cone)}\n")
        out.write("cone cells by kind " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())) + "\n")
        for name, pin, net, kind in changed:
            out.write(f"{kind:8s} {name} {pin}\n")
    print(open(args.report).read().split("\n", 3)[0:3])


if __name__ == "__main__":
    main()
