#!/usr/bin/env python3
"""Holds the spare-cell islands of a dwb layout (DEF) to their contents, ties and reach."""

import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

# Island contents, by the kind in the instance name
ISLAND = {"flop": 2, "nand": 4, "nor": 4, "inv": 4, "mux": 1, "buf": 2, "tie": 2}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
MAX_TIE_LOADS = 17

# Cells that need no spare near them
SKIPPED_CLASSES = {"SPACER", "WELLTAP", "TIEHIGH", "TIELOW", "ENDCAP", "ANTENNACELL"}

MAX_DISTANCE = 40.0
MACRO_LEFS = ("fakeram_256x64.lef", "fakeregfile_128x64.lef")

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class CheckError(Exception):
    pass


def read_lef(path, masters):
    """Class, size and signal pin directions of each MACRO."""
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "inputs": set(), "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        masters[name]["inputs"].add(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        masters[name]["outputs"].add(pin["name"])
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def read_def(path):
    """Components, spare pin connections and the members of the tie nets."""
    units = None
    components = {}
    declared = {}
    ended = set()
    pin_nets = {}
    net_members = defaultdict(list)
    section = None
    statement = ""
    net = None
    in_connections = False
    with open(path) as design:
        for line in design:
            text = line.strip()
            if section is None:
                words = text.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words and words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                    section = words[0]
                    declared[section] = int(words[1])
                    if section == "NETS":
                        declared["NETS_SEEN"] = 0
                continue
            if text == f"END {section}":
                ended.add(section)
                section = None
                continue
            if section == "COMPONENTS":
                statement = f"{statement} {text}" if statement else text
                if not statement.endswith(";"):
                    continue
                words = statement.split()
                placement = PLACEMENT.search(statement)
                if len(words) < 3 or words[0] != "-":
                    raise CheckError(f"unreadable component: {statement[:80]}")
                location = None
                if placement:
                    location = (int(placement.group(2)), int(placement.group(3)), placement.group(4))
                components[words[1]] = (words[2], location)
                statement = ""
            else:
                if text.startswith("- "):
                    words = text.split(None, 2)
                    net = words[1]
                    declared["NETS_SEEN"] += 1
                    text = words[2] if len(words) > 2 else ""
                    in_connections = True
                if not in_connections:
                    continue
                plus = text.find("+")
                connections = text if plus < 0 else text[:plus]
                for inst, pin in CONNECTION.findall(connections):
                    if inst.startswith("spare_"):
                        pin_nets[(inst, pin)] = net
                    if net.startswith("spare_"):
                        net_members[net].append((inst, pin))
                if plus >= 0 or text.endswith(";"):
                    in_connections = False
    if units is None:
        raise CheckError("no UNITS DISTANCE MICRONS line")
    for section in ("COMPONENTS", "NETS"):
        if section not in ended:
            raise CheckError(f"no complete {section} section")
    if len(components) != declared["COMPONENTS"]:
        raise CheckError(f"COMPONENTS declares {declared['COMPONENTS']} and holds {len(components)}")
    if declared["NETS_SEEN"] != declared["NETS"]:
        raise CheckError(f"NETS declares {declared['NETS']} and holds {declared['NETS_SEEN']}")
    return units, components, pin_nets, net_members


def center(location, size, units):
    x, y, orientation = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def nearest(point, islands):
    """Nearest spare to a point, visiting islands in order of their bounding boxes."""
    x, y = point
    order = sorted(
        (math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])), index)
        for index, (box, _) in enumerate(islands))
    best = (math.inf, None)
    for reach, index in order:
        if reach >= best[0]:
            break
        for spare_x, spare_y, name in islands[index][1]:
            distance = math.hypot(spare_x - x, spare_y - y)
            if distance < best[0]:
                best = (distance, name)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-um", type=float, default=MAX_DISTANCE,
                        help="farthest a standard cell may be from a spare, cell centers in um")
    parser.add_argument("--grid", help="expected islands as COLUMNSxROWS; by default the highest indices found")
    parser.add_argument("--lef", action="append",
                        help="LEF with the design's cells and macros; by default those of the platform")
    parser.add_argument("--used", help="file listing the spare cells that an ECO has wired; they must be off the ties "
                        "with their outputs connected, and reach is measured to the others")
    parser.add_argument("--island", action="append", default=[],
                        help="an island off the grid, as NAME=KIND:MASTER:COUNT,...,maxtie:LOADS; "
                        "its cells are NAME_KINDINDEX")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    failures = []
    try:
        lefs = args.lef
        if not lefs:
            lef_dir = os.path.join(args.platform, "lef")
            lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
            lefs += [os.path.join(lef_dir, name) for name in MACRO_LEFS]
            if len(lefs) == len(MACRO_LEFS):
                raise CheckError(f"no cell LEFs in {lef_dir}")
        masters = {}
        for path in lefs:
            if not os.path.isfile(path):
                raise CheckError(f"no LEF {path}")
            read_lef(path, masters)
        if not os.path.isfile(args.def_file):
            raise CheckError(f"no DEF {args.def_file}")

        units, components, pin_nets, net_members = read_def(args.def_file)
        used = set()
        if args.used:
            if not os.path.isfile(args.used):
                raise CheckError(f"no list of used spares {args.used}")
            used = {line.strip() for line in open(args.used) if line.strip()}
            unknown = sorted(used - set(components))
            if unknown:
                raise CheckError(f"used spares not in the DEF: {', '.join(unknown[:3])}")

        # Islands off the grid and their contents
        contents = {}
        island_masters = {}
        tie_limits = {}
        for entry in args.island:
            island, _, mix = entry.partition("=")
            if not re.fullmatch(r"spare_[a-z]+", island) or not mix:
                raise CheckError(f"unreadable --island {entry}")
            contents[island] = {}
            for item in mix.split(","):
                fields = item.split(":")
                if fields[0] == "maxtie" and len(fields) == 2:
                    tie_limits[island] = int(fields[1])
                elif len(fields) == 3:
                    island_masters.setdefault(island, {}).setdefault(fields[0], Counter())[fields[1]] += int(fields[2])
                    contents[island][fields[0]] = contents[island].get(fields[0], 0) + int(fields[2])
                else:
                    raise CheckError(f"unreadable --island item {item}")
            if "tie" not in contents[island] or island not in tie_limits:
                raise CheckError(f"--island {entry} gives no tie count or no maxtie")

        # Spares by island, from the component names
        islands = defaultdict(list)
        for name, (master, location) in components.items():
            if not name.startswith("spare_"):
                continue
            named = re.fullmatch(r"(spare_[a-z]+)_([a-z]+)(\d+)", name)
            if named and named.group(1) in contents:
                island, kind, index = named.group(1), named.group(2), int(named.group(3))
                if kind not in contents[island]:
                    failures.append(f"{name}: no spare kind {kind} in {island}")
                elif kind == "tie" and index >= contents[island]["tie"]:
                    failures.append(f"{name}: ties are numbered 0 to {contents[island]['tie'] - 1}")
                else:
                    islands[island].append((name, kind, index, master, location))
                continue
            match = SPARE_NAME.match(name)
            if not match:
                failures.append(f"{name}: not a spare name of the form spare_COLUMN_ROW_KINDINDEX")
                continue
            kind = match.group(3)
            if kind not in ISLAND:
                failures.append(f"{name}: no spare kind {kind}")
                continue
            index = int(match.group(4))
            if kind == "tie" and index >= ISLAND["tie"]:
                failures.append(f"{name}: ties are numbered 0 to {ISLAND['tie'] - 1}")
                continue
            islands[(int(match.group(1)), int(match.group(2)))].append((name, kind, index, master, location))
        if not islands:
            raise CheckError("no spare_* cells in the DEF")

        grid = [key for key in islands if isinstance(key, tuple)]
        if args.grid:
            columns, rows = (int(value) for value in args.grid.lower().split("x"))
        else:
            columns = max(column for column, _ in grid) + 1
            rows = max(row for _, row in grid) + 1
        for column in range(columns):
            for row in range(rows):
                if (column, row) not in islands:
                    failures.append(f"spare_{column}_{row}: island missing")
        for column, row in grid:
            if column >= columns or row >= rows:
                failures.append(f"spare_{column}_{row}: island outside the {columns} x {rows} grid")
        for island in contents:
            if island not in islands:
                failures.append(f"{island}: island missing")

        # Contents, ties and open outputs
        kinds = Counter()
        kind_masters = defaultdict(set)
        spare_points = []
        largest_fanout = (-1, None)
        for key, cells in sorted(islands.items(), key=lambda item: str(item[0])):
            island = key if isinstance(key, str) else f"spare_{key[0]}_{key[1]}"
            mix = contents.get(island, ISLAND)
            tie_nets = [f"{island}_low{index}" for index in range(mix["tie"])]
            counts = Counter(kind for _, kind, _, _, _ in cells)
            for kind, wanted in mix.items():
                if counts[kind] != wanted:
                    failures.append(f"{island}: {counts[kind]} {kind} cells, {wanted} wanted")
            for kind, wanted in island_masters.get(island, {}).items():
                found = Counter(master for _, cell_kind, _, master, _ in cells if cell_kind == kind)
                if found != wanted:
                    failures.append(f"{island}: {kind} cells are {dict(found)}, {dict(wanted)} wanted")
            tie_limit = tie_limits.get(island, MAX_TIE_LOADS)
            points = []
            spare_inputs = set()
            for name, kind, index, master, location in cells:
                kinds[kind] += 1
                kind_masters[kind].add(master)
                if master not in masters:
                    raise CheckError(f"{name}: cell {master} is in no LEF read")
                if name in used:
                    if kind == "tie":
                        failures.append(f"{name}: a tie cell listed as used")
                    for pin in sorted(masters[master]["inputs"]):
                        net = pin_nets.get((name, pin))
                        if net is None or net in tie_nets:
                            failures.append(f"{name}/{pin}: used, but on {net or 'no net'}")
                    for pin in sorted(masters[master]["outputs"]):
                        if pin_nets.get((name, pin)) is None:
                            failures.append(f"{name}/{pin}: used, but its output is open")
                    continue
                pins_by_net = defaultdict(list)
                for pin in sorted(masters[master]["inputs"]):
                    net = pin_nets.get((name, pin))
                    if net in tie_nets:
                        pins_by_net[net].append(pin)
                        if kind != "tie":
                            spare_inputs.add((name, pin))
                    else:
                        failures.append(f"{name}/{pin}: on {net or 'no net'}, not on {' or '.join(tie_nets)}")
                if len(pins_by_net) > 1:
                    failures.append(f"{name}: inputs split over " + " and ".join(
                        f"{net} ({', '.join(pins)})" for net, pins in sorted(pins_by_net.items())))
                for pin in sorted(masters[master]["outputs"]):
                    net = pin_nets.get((name, pin))
                    if kind == "tie":
                        if net != tie_nets[index]:
                            failures.append(f"{name}/{pin}: drives {net or 'no net'}, not {tie_nets[index]}")
                    elif net is not None:
                        failures.append(f"{name}/{pin}: output connected to {net}")
                if location is None:
                    failures.append(f"{name}: not placed")
                    continue
                points.append((*center(location, masters[master]["size"], units), name))

            # Tie nets reach their own island's spare inputs alone
            names = {cell[0] for cell in cells}
            for index, tie_net in enumerate(tie_nets):
                tie = f"{island}_tie{index}"
                if tie not in names:
                    failures.append(f"{tie_net}: no {tie} to drive it")
                loads = [(inst, pin) for inst, pin in net_members.get(tie_net, []) if inst != tie]
                strangers = [f"{inst}/{pin}" for inst, pin in loads if (inst, pin) not in spare_inputs]
                if strangers:
                    failures.append(f"{tie_net}: also reaches {', '.join(strangers[:3])}")
                if len(loads) > tie_limit:
                    failures.append(f"{tie_net}: {len(loads)} loads, over {tie_limit}")
                if len(loads) > largest_fanout[0]:
                    largest_fanout = (len(loads), tie_net)
            if points:
                box = (min(p[0] for p in points), min(p[1] for p in points),
                       max(p[0] for p in points), max(p[1] for p in points))
                spare_points.append((box, points))

        # Reach of every other standard cell
        measured = 0
        worst = (-1.0, None, None, None)
        for name, (master, location) in components.items():
            if name.startswith("spare_"):
                continue
            if master not in masters:
                raise CheckError(f"{name}: cell {master} is in no LEF read")
            cell_class = masters[master]["class"].split()
            if not cell_class or cell_class[0] != "CORE" or SKIPPED_CLASSES.intersection(cell_class[1:]):
                continue
            if location is None:
                raise CheckError(f"{name}: not placed, so its distance cannot be measured")
            point = center(location, masters[master]["size"], units)
            distance, spare = nearest(point, spare_points)
            measured += 1
            if distance > worst[0]:
                worst = (distance, name, point, spare)
        if measured == 0:
            raise CheckError("no standard cells to measure")
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL: check cannot run: {error}")
        return 1

    print(f"islands: {len(grid)} on a {columns} x {rows} grid" +
          "".join(f", {island} off it" for island in contents))
    if used:
        print(f"used spares: {len(used)}, reach measured to the others")
    print("spare cells: {} ({})".format(
        sum(kinds.values()),
        ", ".join(f"{kind} {kinds[kind]} {'/'.join(sorted(kind_masters[kind]))}" for kind in kinds)))
    print(f"largest tie fanout: {largest_fanout[0]} loads, {largest_fanout[1]}, limit {MAX_TIE_LOADS}")
    distance, name, point, spare = worst
    print(f"standard cells measured: {measured}")
    print(f"worst distance: {distance:.2f} um, {name} ({components[name][0]}) at "
          f"({point[0]:.2f}, {point[1]:.2f}) to {spare}, limit {args.max_um:g} um")
    if distance > args.max_um:
        failures.append(f"{name}: {distance:.2f} um from the nearest spare, over {args.max_um:g} um")

    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: and {len(failures) - 40} more")
    if failures:
        return 1
    print("PASS: spare islands complete, tied and within reach")
    return 0


if __name__ == "__main__":
    sys.exit(main())
