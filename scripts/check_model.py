#!/usr/bin/env python3
"""Compares the port timing of a dwb Liberty model with that of the flat block at one corner."""

import argparse
import bisect
import re
import sys

# Cell timing groups of the model that stand for each quantity. The model
# gives the early clock-to-output in the groups with an sdf_cond.
QUANTITIES = {
    "setup": ("setup_rising", None),
    "hold": ("hold_rising", None),
    "setup-max_delay": ("setup_rising", None),
    "clock_to_output_late": ("rising_edge", False),
    "clock_to_output_early": ("rising_edge", True),
}


# Sign of model - flat where the model is pessimistic: it asks more setup
# or hold, or gives a later output, or an earlier one for hold at the top
PESSIMISTIC_SIGN = {
    "setup": 1,
    "hold": 1,
    "setup-max_delay": 1,
    "clock_to_output_late": 1,
    "clock_to_output_early": -1,
}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def read_liberty(path):
    """The library group of a Liberty file, with its groups and attributes."""
    with open(path) as text:
        words = list(tokens(text.read()))
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            value = []
            position += 2
            while words[position] != ";":
                value.append(words[position].strip('"'))
                position += 1
            stack[-1].attributes[word] = " ".join(value)
            position += 1
        elif following == "(":
            close = words.index(")", position)
            arguments = [item.strip('"') for item in words[position + 2:close] if item != ","]
            after = words[close + 1] if close + 1 < len(words) else ""
            if after == "{":
                group = Group(word, arguments[0] if arguments else "")
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
                position = close + 2 if after == ";" else close + 1
        else:
            raise LibertyError(f"{path}: cannot read near '{' '.join(words[position:position + 6])}'")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, template, group):
        variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
        indices = []
        for index, variable in enumerate(variables, 1):
            if variable is None:
                continue
            own = group.attributes.get(f"index_{index}") or template.attributes.get(f"index_{index}")
            indices.append((variable, numbers(own[0][0])))
        rows = [numbers(row) for row in group.attributes["values"][0]]
        self.variables = [variable for variable, _ in indices]
        self.indices = [values for _, values in indices]
        self.values = rows
        if len(self.indices) == 1:
            self.values = [value for row in rows for value in row]

    def lookup(self, **point):
        """Linear interpolation, and extrapolation past the edges, as a timer does."""
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values, point[self.variables[0]])
        first, second = (point[variable] for variable in self.variables)
        column = [interpolate(self.indices[1], row, second) for row in self.values]
        return interpolate(self.indices[0], column, first)

    def curvature(self, **point):
        """How far a parabola through the nearest three points lies from the linear value, on both axes."""
        if len(self.indices) == 1:
            return bend(self.indices[0], self.values, point[self.variables[0]])
        first, second = (point[variable] for variable in self.variables)
        column = [interpolate(self.indices[1], row, second) for row in self.values]
        upper = bracket(self.indices[0], first)
        along_second = max(bend(self.indices[1], self.values[row], second) for row in (upper - 1, upper))
        return along_second + bend(self.indices[0], column, first)


def bracket(index, x):
    return min(max(bisect.bisect_left(index, x), 1), len(index) - 1)


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = bracket(index, x)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def bend(index, values, x):
    if len(index) < 3:
        return 0.0
    upper = bracket(index, x)
    low = upper - 2 if upper + 1 >= len(index) or (upper >= 2 and x - index[upper - 1] < index[upper] - x) else upper - 1
    points = list(zip(index[low:low + 3], values[low:low + 3]))
    parabola = 0.0
    for i, (xi, yi) in enumerate(points):
        term = yi
        for j, (xj, _) in enumerate(points):
            if i != j:
                term *= (x - xj) / (xi - xj)
        parabola += term
    return abs(parabola - interpolate(index, values, x))


def model_arcs(library):
    """{(port, clock, timing_type, early): {table kind: Table}} and the pins' capacitance."""
    templates = {group.name: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the model")
    pins = []
    pending = list(cells[0].groups)
    while pending:
        group = pending.pop()
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pending.extend(group.groups)
    arcs = {}
    capacitance = {}
    for pin in pins:
        capacitance[pin.name] = float(pin.attributes.get("capacitance", 0))
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            if kind not in ("setup_rising", "hold_rising", "rising_edge") or clock is None:
                continue
            key = (pin.name, clock, kind, "sdf_cond" in timing.attributes)
            if key in arcs:
                raise LibertyError(f"two {kind} groups of {pin.name} to {clock}")
            tables = {}
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    if table.name not in templates:
                        raise LibertyError(f"{pin.name}: no template {table.name}")
                    tables[table.kind] = Table(templates[table.name], table)
            arcs[key] = tables

    # The early group must hold the shorter delays
    for (port, clock, kind, early), tables in arcs.items():
        late = arcs.get((port, clock, kind, False)) if early else None
        if late and "cell_rise" in tables and "cell_rise" in late:
            if tables["cell_rise"].lookup(input_net_transition=0, total_output_net_capacitance=0) > \
                    late["cell_rise"].lookup(input_net_transition=0, total_output_net_capacitance=0):
                raise LibertyError(f"{port}: the group with an sdf_cond is the later one")
    return arcs, capacitance


def read_derates(path):
    """Early and late cell derates of the whole design in the SDC."""
    derates = {"early": 1.0, "late": 1.0}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0] != "set_timing_derate" or "[" in line:
                continue
            if "-net_delay" in words or "-cell_check" in words:
                continue
            for side in derates:
                if f"-{side}" in words:
                    derates[side] = float(words[-1])
    return derates


def read_loads(path):
    """External pin load of each output port in the SDC, in fF."""
    loads = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]", line)
            if match:
                for port in (match.group(2) or match.group(3)).split():
                    loads[port] = float(match.group(1))
    return loads


def read_flat(path):
    rows = []
    with open(path) as text:
        header = text.readline().split()
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            rows.append(dict(zip(header, fields)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="model of the block at this corner")
    parser.add_argument("flat", help="table of the flat block's port timing")
    parser.add_argument("sdc", help="constraints that the flat block was timed with")
    parser.add_argument("--corner", required=True, choices=("ss", "tt", "ff"))
    parser.add_argument("--tolerance", type=float, required=True, help="largest optimistic difference allowed, in ps")
    parser.add_argument("--pessimism", type=float, default=None,
                        help="largest pessimistic difference allowed, in ps (default: the tolerance)")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    if library.attributes.get("time_unit") != "1ps" or "capacitive_load_unit" not in library.attributes:
        sys.exit(f"{args.liberty}: the model is not in ps and fF")
    arcs, capacitance = model_arcs(library)
    loads = read_loads(args.sdc)
    derates = read_derates(args.sdc)
    flat = read_flat(args.flat)
    if not arcs or not flat:
        sys.exit(f"nothing to compare: {len(arcs)} model arcs, {len(flat)} flat figures")

    # Model values at the flat block's slews and load
    results = []
    used = set()
    curvature = 0.0
    for row in flat:
        kind, early = QUANTITIES[row["quantity"]]
        candidates = [key for key in arcs if key[0] == row["port"] and key[1] == row["clock"] and key[2] == kind
                      and (early is None or key[3] == early)]
        clock_slew = float(row["clock_slew"])
        model = None
        if len(candidates) == 1:
            used.add(candidates[0])
            tables = arcs[candidates[0]]
            if kind == "rising_edge":
                table = tables.get("cell_" + row["edge"])
                if row["port"] not in loads:
                    sys.exit(f"{args.sdc}: no load on {row['port']}")
                load = loads[row["port"]] + capacitance[row["port"]]
                point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
                derate = derates["early" if early else "late"]
            else:
                table = tables.get(row["edge"] + "_constraint")
                point = {"related_pin_transition": clock_slew, "constrained_pin_transition": float(row["data_slew"])}
                derate = 1.0
            if table is not None:
                model = table.lookup(**point) * derate
                curvature = max(curvature, table.curvature(**point) * derate)
        value = float(row["flat"])
        difference = None if model is None else model - value
        results.append((row, model, value, difference))

    # Arcs of the model that the flat block has no path for
    orphans = sorted(key for key in arcs if key not in used)

    # Table
    pessimism = args.tolerance if args.pessimism is None else args.pessimism
    estimate_note = args.corner in ("ss", "ff")
    failures = 0
    worst = {}
    print(f"Port timing of the model {args.liberty} against the flat block, corner {args.corner.upper()}")
    print(f"Tolerance {args.tolerance:.1f} ps where the model is optimistic and {pessimism:.1f} ps where it is pessimistic. "
          f"Times are in ps, at the SDC's drivers and loads.")
    print("The flat block carries the SDC's derates, and so do the model's setup and hold arcs. Its clock-to-output")
    print(f"arcs carry none and are shown times the SDC's cell derate ({derates['late']} late, {derates['early']} early), as the top applies it.")
    print("A reset under its max_delay alone (setup-max_delay) counts from the clock of the register it reaches, as in the model.")
    if estimate_note:
        print("The SRAM macros have a typical view only, derated for this corner, so a figure whose path passes one is an estimate.")
    print()
    print(f"{'port':<22} {'clock':<5} {'quantity':<22} {'edge':<4} {'model':>9} {'flat':>9} {'diff':>7}  note")
    for row, model, value, difference in sorted(results, key=lambda item: (item[0]["quantity"], item[0]["port"], item[0]["edge"])):
        notes = []
        if row["memory"] == "1":
            notes.append("memory, estimate" if estimate_note else "memory")
        if model is None:
            notes.append("FAIL: no arc in the model")
            failures += 1
        elif difference * PESSIMISTIC_SIGN[row["quantity"]] > pessimism or \
                -difference * PESSIMISTIC_SIGN[row["quantity"]] > args.tolerance:
            notes.append("FAIL")
            failures += 1
        model_text = "-" if model is None else f"{model:9.2f}"
        difference_text = "-" if difference is None else f"{difference:7.2f}"
        print(f"{row['port']:<22} {row['clock']:<5} {row['quantity']:<22} {row['edge']:<4} {model_text:>9} "
              f"{value:9.2f} {difference_text:>7}  {', '.join(notes)}")
        if difference is not None:
            key = (row["quantity"], row["edge"])
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, row["port"], row["memory"] == "1")
    for port, clock, kind, early in orphans:
        print(f"{port:<22} {clock:<5} {kind + (' early' if early else ''):<22} {'':<4} {'arc':>9} {'-':>9} {'-':>7}  FAIL: no path in the flat block")
        failures += 1

    print()
    print("Worst difference (model - flat) by quantity")
    for (quantity, edge), (difference, port, memory) in sorted(worst.items()):
        mark = " (memory path, estimate)" if memory and estimate_note else ""
        print(f"  {quantity:<22} {edge:<4} {difference:7.2f} ps at {port}{mark}")
    print()
    print("Worst difference in each direction, against its bound")
    for name, sign, bound in (("pessimistic", 1, pessimism), ("optimistic", -1, args.tolerance)):
        sided = [(difference * PESSIMISTIC_SIGN[row["quantity"]] * sign, row) for row, _, _, difference in results
                 if difference is not None]
        if not sided:
            continue
        amount, row = max(sided, key=lambda item: item[0])
        if amount <= 0:
            print(f"  {name:<12} none")
        else:
            print(f"  {name:<12} {amount:7.2f} ps at {row['port']} {row['quantity']} {row['edge']} (bound {bound:.1f} ps)")
    print()
    print(f"Largest interpolation error of a table at the points looked up, taken as the gap to a parabola "
          f"through the nearest three points: {curvature:.2f} ps")
    compared = sum(1 for result in results if result[1] is not None)
    print(f"{compared} figures compared, {failures} failed")
    if failures:
        sys.exit(f"model check {args.corner.upper()}: {failures} figures differ by more than allowed or have no counterpart")


if __name__ == "__main__":
    main()
