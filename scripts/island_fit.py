#!/usr/bin/env python3
"""Paper check of a spare island against a hand-made gate map: wire lengths if every gate sat in the island."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NET_START = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Cell places in um and the cells on each net"""
    units = 1000
    places = {}
    nets = {}
    section = None
    net = None
    with open(path) as design:
        for line in design:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "nets":
                match = NET_START.match(line)
                if match:
                    net = match.group(1)
                    nets[net] = []
                if net is not None:
                    head = text.split("+")[0]
                    nets[net].extend(inst for inst, _ in CONNECTION.findall(head) if inst != "PIN")
                    if "+" in text or text.endswith(";"):
                        net = None
    if not places or not nets:
        sys.exit(f"island_fit: FAIL, no components or nets read from {path}")
    return places, nets


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def register_place(places, register):
    matches = [name for name in places if plain(name).startswith(register + "$")]
    if len(matches) != 1:
        sys.exit(f"island_fit: FAIL, register {register} matches {len(matches)} cells")
    return places[matches[0]]


def read_taps(path):
    """Tap name to database net, from the spare map's report"""
    taps = {}
    inside = False
    with open(path) as report:
        for line in report:
            if line.startswith("taps "):
                inside = True
                continue
            if inside:
                words = line.split()
                if not words:
                    break
                taps[words[0]] = words[1]
    if not taps:
        sys.exit(f"island_fit: FAIL, no taps in {path}")
    return taps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout with the registers and tap nets")
    parser.add_argument("--map", required=True, help="gate map (spare map format)")
    parser.add_argument("--taps", required=True, help="report of the map's taps, naming each tap's net")
    parser.add_argument("--island", help="prefix of the island's cells in the DEF")
    parser.add_argument("--point", help="X,Y in um, where the island is planned")
    parser.add_argument("--reach", type=float, default=40.0, help="longest wire that a drive-1 gate may drive, um")
    args = parser.parse_args()

    places, nets = read_def(args.def_file)
    if args.island:
        cells = [place for name, place in places.items() if name.startswith(args.island)]
        if not cells:
            sys.exit(f"island_fit: FAIL, no cell named {args.island}* in the DEF")
        xs = sorted(x for x, _ in cells)
        ys = sorted(y for _, y in cells)
        island = (xs[len(xs) // 2], ys[len(ys) // 2])
        spread = max(xs[-1] - xs[0], ys[-1] - ys[0])
    elif args.point:
        island = tuple(float(value) for value in args.point.split(","))
        spread = 0.0
    else:
        sys.exit("island_fit: FAIL, give --island or --point")
    taps = read_taps(args.taps)

    # Signals of the map: where each is driven and where it is used
    drivers = {}
    loads = {}
    for line in open(args.map):
        words = line.split("#")[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "tap":
            if words[1] not in taps:
                sys.exit(f"island_fit: FAIL, tap {words[1]} not in the report")
            drivers[words[1]] = ("net", taps[words[1]])
        elif kind == "pin":
            drivers[words[1]] = ("at", register_place(places, words[2]))
        elif kind == "gate":
            drivers[words[1]] = ("at", island)
            for name in words[3:]:
                if not name.startswith("@"):
                    loads.setdefault(name, []).append(island)
        elif kind == "flop":
            drivers[words[1]] = ("at", island)
            data = [word[2:] for word in words if word.startswith("D=")]
            for name in data:
                loads.setdefault(name, []).append(island)
        elif kind == "rewire":
            loads.setdefault(words[3], []).append(register_place(places, words[1]))
        elif kind == "delay":
            continue
        else:
            sys.exit(f"island_fit: FAIL, unknown map line: {line.strip()}")

    # A tap is joined at its nearest existing pin
    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    worst = (0.0, None)
    rows = []
    for signal, (how, where) in drivers.items():
        points = loads.get(signal, [])
        if not points:
            continue
        if how == "net":
            members = [places[name] for name in nets.get(where, []) if name in places]
            if not members:
                sys.exit(f"island_fit: FAIL, tap net {where} has no placed cell")
            start = min(members, key=lambda place: distance(place, island))
        else:
            start = where
        box_x = [start[0]] + [point[0] for point in points]
        box_y = [start[1]] + [point[1] for point in points]
        length = max(box_x) - min(box_x) + max(box_y) - min(box_y)
        rows.append((length, signal, how))
        if length > worst[0]:
            worst = (length, signal)

    print(f"island at ({island[0]:.1f}, {island[1]:.1f}) um, cells spread over {spread:.1f} um")
    for length, signal, how in sorted(rows, reverse=True):
        print(f"  {signal:20s} {length:6.1f} um{'  (tap)' if how == 'net' else ''}")
    verdict = "PASS" if worst[0] + spread <= args.reach else "FAIL"
    print(f"island_fit: {verdict}, longest wire {worst[0]:.1f} um ({worst[1]}) plus the island's spread "
          f"{spread:.1f} um, against {args.reach:.0f} um")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
