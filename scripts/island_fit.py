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
                    nets[net].extend(pair for pair in CONNECTION.findall(head) if pair[0] != "PIN")
                    if "+" in text or text.endswith(";"):
                        net = None
    if not places or not nets:
        sys.exit(f"island_fit: FAIL, no components or nets read from {path}")
    return places, nets


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def register_cell(places, register):
    matches = [name for name in places if plain(name).startswith(register + "$")]
    if len(matches) != 1:
        sys.exit(f"island_fit: FAIL, register {register} matches {len(matches)} cells")
    return matches[0]


def register_place(places, register):
    return places[register_cell(places, register)]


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
    taps = read_taps(args.taps)
    if args.island:
        cells = {name: place for name, place in places.items() if name.startswith(args.island)}
        if not cells:
            sys.exit(f"island_fit: FAIL, no cell named {args.island}* in the DEF")
        xs = sorted(x for x, _ in cells.values())
        ys = sorted(y for _, y in cells.values())
        island = (xs[len(xs) // 2], ys[len(ys) // 2])
    elif args.point:
        island = tuple(float(value) for value in args.point.split(","))
        cells = {}
    else:
        sys.exit("island_fit: FAIL, give --island or --point")

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Lines of the map
    lines = []
    for line in open(args.map):
        words = line.split("#")[0].split()
        if words:
            lines.append(words)

    # Fixed ends: registers at their places, taps on their nets
    fixed = {}
    for words in lines:
        if words[0] == "tap":
            if words[1] not in taps:
                sys.exit(f"island_fit: FAIL, tap {words[1]} not in the report")
            fixed[words[1]] = ("net", taps[words[1]])
        elif words[0] == "pin":
            cell = register_cell(places, words[2])
            found = [net for net, members in nets.items() if (cell, words[3]) in members]
            if len(found) != 1:
                sys.exit(f"island_fit: FAIL, no single net on {words[2]}/{words[3]}")
            fixed[words[1]] = ("pin", found[0])
        elif words[0] not in ("gate", "flop", "rewire", "delay"):
            sys.exit(f"island_fit: FAIL, unknown map line: {' '.join(words)}")

    # Each gate and flop of the map takes the free island cell of its kind
    # nearest to the registers that its connections reach, or the planned
    # point
    kinds = {"nand": "spare_apb_nand", "nor": "spare_apb_nor", "inv": "spare_apb_inv", "mux": "spare_apb_mux",
             "buf": "spare_apb_buf", "flop": "spare_apb_flop"}
    free = {kind: sorted(name for name in cells if plain(name).startswith(prefix) and
                         plain(name)[len(prefix):].isdigit())
            for kind, prefix in kinds.items()}
    where = {}
    for words in lines:
        if words[0] not in ("gate", "flop"):
            continue
        kind = "flop" if words[0] == "flop" else words[2]
        if not cells:
            where[words[1]] = island
            continue
        # A flop connects mostly to the map's gates, so it stays near the
        # island's middle
        anchors = [] if kind == "flop" else [places[inst] for name in words[3:] if name in fixed
                                              for inst, _ in nets[fixed[name][1]] if inst in places]
        target = (sum(a[0] for a in anchors) / len(anchors), sum(a[1] for a in anchors) / len(anchors)) \
            if anchors else island
        if not free[kind]:
            sys.exit(f"island_fit: FAIL, the island has too few {kind} cells for the map")
        best = min(free[kind], key=lambda name: distance(cells[name], target))
        free[kind].remove(best)
        where[words[1]] = cells[best]

    # Ends of every signal: its driver, its loads and, for an existing net,
    # every pin that it already has
    ends = {}
    for words in lines:
        if words[0] == "gate":
            ends.setdefault(words[1], []).append(where[words[1]])
            for name in words[3:]:
                if not name.startswith("@"):
                    ends.setdefault(name, []).append(where[words[1]])
        elif words[0] == "flop":
            ends.setdefault(words[1], []).append(where[words[1]])
            for word in words:
                if word.startswith("D="):
                    ends.setdefault(word[2:], []).append(where[words[1]])
        elif words[0] == "rewire":
            ends.setdefault(words[3], []).append(register_place(places, words[1]))
    rows = []
    worst = (0.0, None)
    for signal, points in ends.items():
        if signal in fixed:
            how, what = fixed[signal]
            members = [places[inst] for inst, _ in nets.get(what, []) if inst in places]
            if not members:
                sys.exit(f"island_fit: FAIL, {signal} has no placed cell")
            points = points + members
        if len(points) < 2:
            continue
        length = max(p[0] for p in points) - min(p[0] for p in points) + \
            max(p[1] for p in points) - min(p[1] for p in points)
        rows.append((length, signal, fixed.get(signal, ("new",))[0]))
        if length > worst[0]:
            worst = (length, signal)
    print(f"island at ({island[0]:.1f}, {island[1]:.1f}) um" + (f", {len(cells)} cells" if cells else ", planned point"))
    for length, signal, how in sorted(rows, reverse=True):
        print(f"  {signal:20s} {length:6.1f} um  {how}")
    verdict = "PASS" if worst[0] <= args.reach else "FAIL"
    print(f"island_fit: {verdict}, longest net {worst[0]:.1f} um ({worst[1]}), against {args.reach:.0f} um")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
