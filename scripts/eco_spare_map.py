#!/usr/bin/env python3
"""Metal-only patch of a routed dwb database on its spare cells.

The patch is written by hand in the spare cells' kinds (eco/*.map). This
script finds the existing nets that it taps by their function, picks a
spare cell for every gate and flop, joins each used flop to a clock leaf
and the scan chain beside it, and writes the connections as Tcl for
flow/eco_metal.tcl. Before writing, it simulates the patched netlist
against the netlist synthesized from the patched RTL at every register,
clock-gate, macro and output endpoint, over random register and port
values, and fails on any difference.
"""

import argparse
import gzip
import math
import os
import random
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
KIND_PINS = {
    "nand": (["A", "B"], "Y"),
    "nor": (["A", "B"], "Y"),
    "inv": (["A"], "Y"),
    "mux": (["A1", "A2", "B1", "B2"], "Y"),
    "buf": (["A"], "Y"),
}
REGISTERS = 10
CLOCK_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
SYNCHRONIZER = re.compile(r"(first_stage|second_stage|_sync|synchron)", re.I)


class MapError(Exception):
    pass


def read_def_places(path):
    """Units, {component: (master, x, y)} and the die box of a DEF"""
    units = 1000
    places = {}
    section = None
    pending = ""
    with open(path) as design:
        for line in design:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("END COMPONENTS"):
                section = None
            elif section == "components":
                pending += " " + text
                if not text.endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                if words[0] != "-":
                    continue
                match = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))
                if match:
                    name = words[1].replace("\\", "")
                    places[name] = (words[2], int(match.group(2)) / units, int(match.group(3)) / units)
    if not places:
        raise MapError(f"no placed component in {path}")
    return places


def read_map(path):
    """Statements of the map file, in order"""
    statements = []
    with open(path) as patch:
        for number, line in enumerate(patch, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if words[0] not in ("tap", "pin", "gate", "flop", "rewire", "delay"):
                raise MapError(f"{path}:{number}: unknown statement {words[0]}")
            statements.append((number, words))
    return statements


def read_electrical(liberty_paths, cells):
    """Input pin capacitances and output transition tables of some cells,
    {cell: ({pin: cap}, {pin: (slews, loads, rise, fall)})}"""
    found = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = match.group(1)
            if cell not in cells or cell in found:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            inputs = {}
            outputs = {}
            for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body):
                pin = pin_match.group(1)
                stop = body.find("\n    pin (", pin_match.end())
                pin_body = body[pin_match.end():stop if stop > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if direction and direction.group(1) == "input":
                    cap = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", pin_body)
                    inputs[pin] = float(cap.group(1)) if cap else 0.0
                elif direction and direction.group(1) == "output":
                    tables = {}
                    for kind in ("rise_transition", "fall_transition"):
                        table = re.search(kind + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*"
                                          r"index_2\s*\(\"([^\"]+)\"\);\s*values\s*\(([^;]+)\);", pin_body, re.S)
                        if table:
                            slews = [float(x) for x in table.group(1).split(",")]
                            loads = [float(x) for x in table.group(2).split(",")]
                            rows = [[float(x) for x in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", table.group(3))]
                            tables[kind] = (slews, loads, rows)
                    if len(tables) == 2:
                        outputs[pin] = tables
            found[cell] = (inputs, outputs)
    return found


def interpolate(slews, loads, rows, slew, load):
    """Bilinear lookup, extrapolated at the edges"""
    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, next((i for i in range(len(axis) - 1) if value <= axis[i + 1]), len(axis) - 2)))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * v
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * v
    return low + (high - low) * u


def read_spef_caps(path):
    """Total capacitance of each net in fF"""
    names = {}
    caps = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                words = line.split()
                caps[names.get(words[1], words[1])] = float(words[2]) * 1000.0
            elif line.startswith("*") and not caps and len(line.split()) == 2 and line[1].isdigit():
                key, name = line.split()
                names[key] = name.replace("\\", "")
    return caps


def register_instances(netlist):
    """{register name without the mapped cell's suffix: instance}"""
    found = {}
    for name in netlist.cells:
        if netlist.is_sequential(name):
            found[name.split("$")[0]] = name
    return found


def chain_records(path):
    """{flop: (chain, position)} and {chain: [flops]} of a scan record"""
    position_of = {}
    chains = defaultdict(list)
    with open(path) as record:
        for line in record:
            words = line.split()
            if not words or words[0].startswith("#") or len(words) < 4:
                continue
            if words[1] == "end":
                continue
            chain, position, flop = words[0], int(words[1]), words[2].replace("\\", "")
            position_of[flop] = (chain, position)
            chains[chain].append(flop)
    if not chains:
        raise MapError(f"no scan chain in {path}")
    return position_of, chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--chains", required=True, help="scan record of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--map", required=True, help="the patch in spare-cell kinds")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", default="pclk", help="clock port of the new flops")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns, a multiple of 8")
    parser.add_argument("--inserted", default="scan_out", help="output ports that the layout drives and the RTL does not")
    parser.add_argument("--top", default="dwb")
    parser.add_argument("--prefix", default="eco12_")
    parser.add_argument("--spef", required=True, help="parasitics of the routed database")
    parser.add_argument("--cap-per-um", type=float, default=0.25, help="wire capacitance of new routing, fF/um")
    parser.add_argument("--slew-limit", type=float, default=170.0, help="largest estimated slew of a changed net, ps")
    parser.add_argument("--slew-target", type=float, default=120.0, help="estimated slew that the search aims below, ps")
    parser.add_argument("--search-steps", type=int, default=4000, help="moves and swaps tried by the search")
    parser.add_argument("--probe", action="store_true", help="list the nets of each tap in both polarities, and stop")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--used", help="list of the spare cells that the patch uses")
    parser.add_argument("--renames", help="list of the spare flops and the synthesized names of the registers they hold")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = eco_cones.read_directions(args.lef)
    functions = eco_cones.read_functions(args.liberty)
    routed = eco_cones.Netlist(args.netlist, args.top, directions)
    places = read_def_places(args.def_file)
    mask = (1 << args.patterns) - 1

    # Addresses: half the patterns take a register's address and a quarter
    # one with a single bit flipped, so that decodes and write strobes are
    # seen often and a decode that ignores an address bit is told apart
    generator = random.Random(12)
    port_values = {f"apb_paddr[{bit}]": 0 for bit in range(12)}
    for pattern in range(args.patterns):
        draw = generator.random()
        if draw < 0.5:
            value = 4 * generator.randrange(REGISTERS)
        elif draw < 0.75:
            value = (4 * generator.randrange(REGISTERS)) ^ (1 << generator.randrange(12))
        else:
            value = generator.randrange(1 << 12)
        for bit in range(12):
            if (value >> bit) & 1:
                port_values[f"apb_paddr[{bit}]"] |= 1 << pattern
    values = eco_cones.simulate(routed, directions, functions, args.patterns, port_values)
    registers = register_instances(routed)
    statements = read_map(args.map)
    report = []

    def place(instance):
        if instance not in places:
            raise MapError(f"no placement for {instance}")
        return places[instance][1], places[instance][2]

    def driver_place(net):
        source = routed.driver.get(net)
        if source is None or source[0] == "port":
            return None
        return place(source[0])

    # Spare cells by island
    spares = defaultdict(lambda: defaultdict(list))
    island_point = {}
    for name, (master, x, y) in places.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        island = f"spare_{match.group(1)}_{match.group(2)}"
        spares[island][match.group(3)].append((int(match.group(4)), name))
        island_point.setdefault(island, []).append((x, y))
    for island in spares:
        for kind in spares[island]:
            spares[island][kind].sort()
        points = island_point[island]
        island_point[island] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if not spares:
        raise MapError("no spare cells in the DEF")
    spares_before = {island: {kind: len(cells) for kind, cells in kinds.items()} for island, kinds in spares.items()}

    # Expressions of the taps
    def port(name):
        if routed.driver.get(name, (None,))[0] != "port":
            raise MapError(f"no input port {name}")
        return values[name]

    def q(register):
        instance = registers.get(register)
        if instance is None:
            raise MapError(f"no register {register}")
        return ~values[routed.cells[instance][1]["QN"]] & mask

    def out(instance, pin):
        if instance not in routed.cells:
            raise MapError(f"no cell {instance}")
        return values[routed.cells[instance][1][pin]]

    def address(value, name="apb_paddr", width=12):
        result = mask
        for bit in range(width):
            signal = port(f"{name}[{bit}]")
            result &= signal if (value >> bit) & 1 else ~signal & mask
        return result

    helpers = {"port": port, "q": q, "out": out, "address": address, "M": mask}

    # Nets that a tap may take: driven by a logic cell of the start design
    clock_nets = set()
    for name, (cell, connections) in routed.cells.items():
        if cell.startswith("ICG"):
            clock_nets.add(connections.get("GCLK"))
    for clock in ("clk", "pclk"):
        stack = [clock]
        while stack:
            net = stack.pop()
            if net in clock_nets and net != clock:
                continue
            clock_nets.add(net)
            for load, pin in routed.loads.get(net, []):
                if load == "port":
                    continue
                cell = routed.cells[load][0]
                if CLOCK_CELLS.match(cell) and not load.startswith("spare_"):
                    stack.append(routed.cells[load][1]["Y"])
    for net in list(clock_nets):
        for load, pin in routed.loads.get(net, []):
            if load != "port" and routed.cells[load][0].startswith("ICG"):
                clock_nets.add(routed.cells[load][1]["GCLK"])

    def candidates(signature):
        found = []
        for net, value in values.items():
            if value != signature or net in clock_nets or net.startswith("const:"):
                continue
            source = routed.driver.get(net)
            if source is None or source[0] == "port" or source[0].startswith("spare_"):
                continue
            found.append(net)
        return found

    # Nets of the patch: taps, gate outputs and flop outputs
    nets = {}
    gates = []
    flops = []
    rewires = []
    delays = []
    taps = {}
    pinned = {}
    for number, words in statements:
        keyword = words[0]
        if keyword == "tap":
            name, expression = words[1], " ".join(words[2:])
            signature = eval(expression, {}, helpers) & mask
            taps[name] = (number, expression, signature)
            nets[name] = None
        elif keyword == "pin":
            name, instance, pin = words[1], words[2], words[3]
            instance = registers.get(instance, instance)
            if instance not in routed.cells or pin not in routed.cells[instance][1]:
                raise MapError(f"line {number}: no pin {instance}/{pin}")
            nets[name] = routed.cells[instance][1][pin]
        elif keyword == "gate":
            if words[-1].startswith("@"):
                pinned[words[1]] = "spare_" + words.pop()[1:]
            name, kind, inputs = words[1], words[2], words[3:]
            if kind not in KIND_PINS or len(inputs) != len(KIND_PINS[kind][0]):
                raise MapError(f"line {number}: gate {name} of kind {kind} with {len(inputs)} inputs")
            gates.append((number, name, kind, inputs))
            nets[name] = args.prefix + name
        elif keyword == "flop":
            if words[-1].startswith("@"):
                pinned[words[1]] = "spare_" + words.pop()[1:]
            settings = dict(word.split("=", 1) for word in words[3:])
            flops.append((number, words[1], words[2], settings))
            nets[words[1]] = args.prefix + words[1]
        elif keyword == "rewire":
            instance = registers.get(words[1], words[1])
            rewires.append((number, instance, words[2], words[3]))
        elif keyword == "delay":
            instance = registers.get(words[1], words[1])
            delays.append((number, instance, words[2]))

    if args.probe:
        for name, (number, expression, signature) in taps.items():
            for polarity, wanted in (("true", signature), ("inverted", ~signature & mask)):
                found = candidates(wanted)
                print(f"{name} {polarity}: {len(found)} nets", " ".join(
                    f"{net}({routed.driver[net][0]},{routed.cells[routed.driver[net][0]][0]},{len(routed.loads[net])},"
                    f"{driver_place(net)[0]:.0f},{driver_place(net)[1]:.0f})" for net in found[:8]))
        return

    def input_net(name, number):
        if name not in nets:
            raise MapError(f"line {number}: {name} is not defined")
        return name

    # Anchor points: each gate lies toward the endpoints that it feeds
    consumers = defaultdict(list)
    for number, name, kind, inputs in gates:
        for item in inputs:
            consumers[input_net(item, number)].append(("gate", name))
    for number, name, register, settings in flops:
        consumers[input_net(settings["D"], number)].append(("flop", name))
    for number, instance, pin, net in rewires:
        consumers[input_net(net, number)].append(("pin", instance))

    anchor = {}
    for number, name, register, settings in flops:
        beside = registers.get(settings["beside"], settings["beside"])
        anchor[name] = place(beside)

    def anchor_of(name, seen=()):
        if name in anchor:
            return anchor[name]
        points = []
        for kind, target in consumers.get(name, []):
            if kind == "pin":
                points.append(place(target))
            elif target not in seen:
                point = anchor_of(target, seen + (name,))
                if point:
                    points.append(point)
        if not points:
            return None
        anchor[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return anchor[name]

    fixed_nets = dict(nets)

    # Clock leaves of the new flops' clock, ungated
    leaves = set()
    stack = [args.clock]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in routed.loads.get(net, []):
            if load == "port" or load.startswith("spare_"):
                continue
            cell = routed.cells[load][0]
            if pin == "CLK" and cell.startswith(("SDF", "DFF")):
                leaves.add(net)
            elif re.match(r"^BUF|^HB", cell):
                stack.append(routed.cells[load][1]["Y"])
    position_of, chains = chain_records(args.chains)
    tap_candidates = {}
    for name, (number, expression, signature) in taps.items():
        found = candidates(signature)
        if not found:
            raise MapError(f"line {number}: no net carries tap {name} ({expression})")
        tap_candidates[name] = found

    # Items that take a spare cell, and the cells of each kind
    items = [(name, "flop") for number, name, register, settings in flops]
    items += [(name, kind) for number, name, kind, inputs in gates]
    items += [(f"delay:{instance}/{pin}", "buf") for number, instance, pin in delays]
    island_of = {}
    cells_of_kind = defaultdict(list)
    for island in sorted(spares):
        for kind, cells in spares[island].items():
            for index, cell in cells:
                island_of[cell] = island
                cells_of_kind[kind].append(cell)

    def build(assignment):
        """Connections of the patch for one choice of spare cells"""
        connections = []
        nets = dict(fixed_nets)

        def use_point(name):
            points = []
            for kind, target in consumers.get(name, []):
                points.append(place(target) if kind == "pin" else place(assignment[target]))
            return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        tap_rows = []
        for name, found in tap_candidates.items():
            point = use_point(name)
            best = min(found, key=lambda net: (math.dist(driver_place(net), point), len(routed.loads[net]), net))
            nets[name] = best
            tap_rows.append((name, best, routed.driver[best][0], len(routed.loads[best]), len(found),
                             math.dist(driver_place(best), point)))
        for number, name, kind, inputs in gates:
            pins, output = KIND_PINS[kind]
            for pin, item in zip(pins, inputs):
                connections.append((assignment[name], pin, nets[item]))
            connections.append((assignment[name], output, nets[name]))

        flop_rows = []
        inserted_after = set()
        clock_joins = Counter()
        for number, name, register, settings in flops:
            cell = assignment[name]
            point = place(cell)
            beside = registers.get(settings["beside"], settings["beside"])
            if beside not in position_of:
                raise MapError(f"line {number}: {beside} is on no scan chain")
            chain = position_of[beside][0]
            clock = min(leaves, key=lambda net: (math.dist(driver_place(net) or point, point), net))
            members = chains[chain]
            choices = [flop for index, flop in enumerate(members[:-1])
                       if not SYNCHRONIZER.search(flop) and not SYNCHRONIZER.search(members[index + 1])
                       and flop not in inserted_after]
            previous = min(choices, key=lambda flop: (math.dist(place(flop), point), flop))
            inserted_after.add(previous)
            following = members[members.index(previous) + 1]
            connections += [
                (cell, "D", nets[settings["D"]]),
                (cell, "CLK", clock),
                (cell, "SE", routed.cells[following][1]["SE"]),
                (cell, "SI", routed.cells[following][1]["SI"]),
                (cell, "QN", nets[name]),
                (following, "SI", nets[name]),
            ]
            clock_joins[clock] += 1
            flop_rows.append((name, register, cell, clock, len(routed.loads[clock]) + clock_joins[clock], beside,
                              routed.cells[beside][1]["CLK"], chain, previous, following))

        for number, instance, pin, net in rewires:
            connections.append((instance, pin, nets[net]))

        delay_rows = []
        for number, instance, pin in delays:
            cell = assignment[f"delay:{instance}/{pin}"]
            old = routed.cells[instance][1][pin]
            new = f"{args.prefix}delay_{len(delay_rows)}"
            connections += [(cell, "A", old), (cell, "Y", new), (instance, pin, new)]
            delay_rows.append((instance, pin, cell, old, new, math.dist(place(cell), place(instance))))
        return connections, tap_rows, flop_rows, delay_rows

    # Load and slew of every net that gains a pin, estimated at SS
    # A new load joins the nearest pin already on its net, with a sixth
    # more wire for detours; the existing wire keeps its extracted value.
    before = defaultdict(set)
    for name, (cell, pins) in routed.cells.items():
        for pin, net in pins.items():
            before[net].add((name, pin))
    spef_caps = read_spef_caps(args.spef)
    electrical = read_electrical(args.liberty, {cell for cell, pins in routed.cells.values()})

    def estimate(connections):
        after = {}
        for instance, pin, net in connections:
            old = routed.cells[instance][1].get(pin)
            if old is not None and old not in after:
                after[old] = set(before.get(old, set()))
            if net not in after:
                after[net] = set(before.get(net, set()))
        for instance, pin, net in connections:
            old = routed.cells[instance][1].get(pin)
            if old in after:
                after[old].discard((instance, pin))
            after[net].add((instance, pin))
        rows = []
        for net in sorted({c[2] for c in connections}):
            members = after[net]
            drivers = [(n, p) for n, p in members
                       if directions[routed.cells[n][0]].get(p.split("[")[0]) == "output"]
            if not drivers and routed.driver.get(net, ("",))[0] == "port":
                continue
            if len(drivers) != 1:
                raise MapError(f"net {net} has {len(drivers)} drivers after the patch")
            driver = drivers[0]
            connected = [place(n) for n, p in before.get(net, set()) & members] or [place(driver[0])]
            added = 0.0
            for name, pin in sorted(members - before.get(net, set()) - {driver}):
                point = place(name)
                added += min(abs(point[0] - c[0]) + abs(point[1] - c[1]) for c in connected)
                connected.append(point)
            pin_cap = sum(electrical.get(routed.cells[n][0], ({}, {}))[0].get(p, 0.5)
                          for n, p in members if (n, p) != driver)
            if routed.cells[driver[0]][0] not in electrical:
                raise MapError(f"no Liberty data for the driver of {net}")
            load = spef_caps.get(net, 0.0) + 7.0 / 6.0 * added * args.cap_per_um + pin_cap
            tables = electrical[routed.cells[driver[0]][0]][1][driver[1]]
            slew = max(interpolate(*tables[kind], 50.0, load) for kind in ("rise_transition", "fall_transition"))
            rows.append((slew, net, driver[0], routed.cells[driver[0]][0], load, added))
        rows.sort(reverse=True)
        return rows

    def cost(assignment):
        rows = estimate(build(assignment)[0])
        return sum(max(0.0, row[0] - args.slew_target) ** 2 + row[5] for row in rows), rows

    # Spare cells: first the nearest island with one of the kind left, then
    # moves and swaps that lower the cost of estimated slew and wire
    assignment = {}
    taken = set()

    def allowed(name, cell):
        return name not in pinned or island_of[cell] == pinned[name]

    def anchor_point(name):
        if name.startswith("delay:"):
            return place(name[6:].rsplit("/", 1)[0])
        point = anchor_of(name)
        if point is None:
            raise MapError(f"{name} feeds nothing")
        return point

    for name, kind in items:
        point = anchor_point(name)
        choices = [cell for cell in cells_of_kind[kind] if cell not in taken and allowed(name, cell)]
        if not choices:
            raise MapError(f"no spare {kind} left for {name}")
        cell = min(choices, key=lambda cell: (math.dist(place(cell), point), cell))
        assignment[name] = cell
        taken.add(cell)
    current_cost, rows = cost(assignment)
    best = (current_cost, dict(assignment), rows)
    generator = random.Random(1)
    for step in range(args.search_steps):
        temperature = 2000.0 * (1.0 - step / max(1, args.search_steps))
        name, kind = items[generator.randrange(len(items))]
        trial = dict(assignment)
        cell = generator.choice(cells_of_kind[kind])
        if not allowed(name, cell) or cell == assignment[name]:
            continue
        holder = next((other for other, held in assignment.items() if held == cell), None)
        if holder is not None:
            if not allowed(holder, assignment[name]):
                continue
            trial[holder] = assignment[name]
        trial[name] = cell
        trial_cost, trial_rows = cost(trial)
        if trial_cost < current_cost or generator.random() < math.exp((current_cost - trial_cost) / max(temperature, 1e-9)):
            assignment, current_cost, rows = trial, trial_cost, trial_rows
            if current_cost < best[0]:
                best = (current_cost, dict(assignment), rows)
    assignment = best[1]

    gate_cell = assignment
    used = {cell: (island_of[cell], name) for name, cell in assignment.items()}
    kind_of_cell = {assignment[name]: kind for name, kind in items}
    connections, tap_rows, flop_rows, delay_rows = build(assignment)
    estimates = estimate(connections)
    too_slow = [row for row in estimates if row[0] > args.slew_limit]

    # Check by simulation against the patched RTL's netlist
    spare_register = {gate_cell[name]: register for number, name, register, settings in flops}
    patched = eco_cones.Netlist.__new__(eco_cones.Netlist)
    patched.ports = routed.ports
    patched.cells = {}
    for name, (cell, pins) in routed.cells.items():
        patched.cells[spare_register.get(name, name)] = (cell, dict(pins))
    for instance, pin, net in connections:
        patched.cells[spare_register.get(instance, instance)][1][pin] = net
    patched.driver = {}
    patched.loads = defaultdict(list)
    for port_name, (direction, width) in routed.ports.items():
        bits = [port_name] if width == 1 else [f"{port_name}[{bit}]" for bit in range(width)]
        for bit in bits:
            if direction == "input":
                patched.driver[bit] = ("port", bit)
            else:
                patched.loads[bit].append(("port", bit))
    for name, (cell, pins) in patched.cells.items():
        for pin, net in pins.items():
            if net.startswith("const:"):
                continue
            if directions[cell].get(pin.split("[")[0]) == "output":
                if net in patched.driver:
                    raise MapError(f"net {net} has two drivers after the patch")
                patched.driver[net] = (name, pin)
            else:
                patched.loads[net].append((name, pin))

    new = eco_cones.Netlist(args.new, args.top, directions)
    new_registers = register_instances(new)
    new_register_names = dict(new_registers)
    for number, name, register, settings in flops:
        if register not in new_registers:
            raise MapError(f"line {number}: no register {register} in {args.new}")
    # Registers carry the synthesized name in both, so their values match
    rename = {new_registers[register]: register for register in new_registers}
    for netlist in (new,):
        renamed = {}
        for name, item in netlist.cells.items():
            renamed[rename.get(name, name)] = item
        netlist.cells = renamed
        netlist.driver = {net: (rename.get(s[0], s[0]), s[1]) for net, s in netlist.driver.items()}
    patched_registers = register_instances(patched)
    rename = {instance: register for register, instance in patched_registers.items()}
    renamed = {}
    for name, item in patched.cells.items():
        renamed[rename.get(name, name)] = item
    patched.cells = renamed
    patched.driver = {net: (rename.get(s[0], s[0]), s[1]) for net, s in patched.driver.items()}
    patched.loads = defaultdict(list, {net: [(rename.get(n, n), p) for n, p in items]
                                       for net, items in patched.loads.items()})

    new_values = eco_cones.simulate(new, directions, functions, args.patterns, port_values)
    patched_values = eco_cones.simulate(patched, directions, functions, args.patterns, port_values)
    clock_like = {"CLK", "clk"}
    compared = 0
    differing = []
    for name, pin, net in eco_cones.endpoints(new, directions):
        if pin in clock_like:
            continue
        if name == "port" and pin.split("[")[0] == args.inserted:
            continue
        if name == "port":
            other = pin
        else:
            if name not in patched.cells or pin not in patched.cells[name][1]:
                differing.append(f"{name}/{pin} missing after the patch")
                continue
            other = patched.cells[name][1][pin]
        expected = new_values.get(net, 0) if not net.startswith("const:") else (mask if net.endswith("1") else 0)
        found = patched_values.get(other, 0) if not other.startswith("const:") else (mask if other.endswith("1") else 0)
        compared += 1
        if expected != found:
            differing.append(f"{name}/{pin}")
    if differing:
        raise MapError(f"{len(differing)} of {compared} endpoints differ from the patched RTL's netlist, "
                       f"among them {differing[:8]}")


    # Report
    report.append(f"endpoints compared with the patched RTL's netlist: {compared}, all equal over "
                  f"{args.patterns} random patterns")
    report.append("")
    report.append("taps (tap, net, driver, loads before, candidates, distance from driver to use in um)")
    for row in tap_rows:
        report.append("  %s %s %s %d %d %.1f" % row)
    report.append("")
    report.append("flops (flop, register, spare, clock leaf, leaf loads after, beside, its leaf, chain, after, before)")
    for row in flop_rows:
        report.append("  " + " ".join(str(item) for item in row))
    report.append("")
    report.append("hold delays (pin, spare, net in, net out, distance in um)")
    for row in delay_rows:
        report.append("  %s/%s %s %s %s %.1f" % row)
    report.append("")
    report.append("spare cells used (cell, island, function)")
    for cell in sorted(used):
        report.append(f"  {cell} {used[cell][0]} {used[cell][1]}")
    report.append("")
    # Longest new connection: driver to each new load, in half-perimeter um
    net_pins = defaultdict(set)
    for instance, pin, net in connections:
        net_pins[net].add(instance)
    longest = (0.0, "")
    for net, instances in net_pins.items():
        members = set(instances)
        source = patched.driver.get(net)
        if source and source[0] != "port":
            members.add({v: k for k, v in spare_register.items()}.get(source[0], source[0]))
        points = [place(registers.get(m, m)) for m in members if registers.get(m, m) in places]
        if len(points) < 2:
            continue
        span = (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))
        longest = max(longest, (span, net))
    changed_nets = set()
    for instance, pin, net in connections:
        changed_nets.add(net)
        old = routed.cells[instance][1].get(pin)
        if old and not old.startswith("const:"):
            changed_nets.add(old)
    report.append(f"nets that gain or lose a pin: {len(changed_nets)}")
    report.append(f"longest new connection: {longest[1]}, {longest[0]:.1f} um half-perimeter of the pins that it joins")
    report.append("")
    report.append("spares by island (kind used/before)")
    for island in sorted(spares):
        used_here = Counter(kind_of_cell[c] for c in used if used[c][0] == island)
        left = sum(count for kind, count in spares_before[island].items() if kind != "tie") - \
            sum(1 for cell in used if used[cell][0] == island)
        text = ", ".join(f"{kind} {used_here.get(kind, 0)}/{spares_before[island][kind]}"
                         for kind in sorted(spares_before[island]))
        report.append(f"  {island}: {text}; {left} spare cells left")
    report.append("")
    report.append(f"estimated slew at SS of the nets that gain a pin, worst first (limit {args.slew_limit:.0f} ps)")
    report.append("  (slew ps, net, driver, cell, load fF, added wire um)")
    for row in estimates:
        report.append("  %.0f %s %s %s %.1f %.0f" % row)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    if too_slow:
        raise MapError(f"{len(too_slow)} nets over {args.slew_limit:.0f} ps of estimated slew, the worst "
                       f"{too_slow[0][1]} at {too_slow[0][0]:.0f} ps")

    # Tcl for the ECO stage
    lines = [
        "# Generated by scripts/eco_spare_map.py from",
        f"#   map     {args.map}",
        f"#   netlist {args.netlist}",
        f"#   new     {args.new}",
        "# Do not edit: rebuild it instead.",
        "",
    ]
    for row in flop_rows:
        lines.append(f"# beside {{{row[2]}}} {{{row[5]}}}")
    for instance, pin, net in connections:
        lines.append(f"metal_connect {{{instance}}} {pin} {{{net}}}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    if args.used:
        with open(args.used, "w") as out:
            out.write("".join(f"{cell}\n" for cell in sorted(used)))
    if args.renames:
        with open(args.renames, "w") as out:
            for row in flop_rows:
                out.write(f"{row[2]} {new_register_names[row[1]]}\n")


if __name__ == "__main__":
    try:
        main()
    except MapError as error:
        sys.exit(f"eco_spare_map: FAIL, {error}")
