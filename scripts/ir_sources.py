#!/usr/bin/env python3
"""Feed points for the static IR-drop analysis, under bumps over the M9 straps.

Bumps lie on a square grid centred on the die, with the ground grid offset by
half a pitch in both directions. Each bump lands on the straps of its net
under a square pad, and each such strap is fed at points spaced evenly
along the pad.
"""

import argparse
import re
import sys


def read_straps(path, layer):
    """Die box and the straps of each supply net on one layer, in microns."""
    die = None
    dbu = None
    straps = {}
    net = None
    in_special = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / dbu for n in numbers[:4]]
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net and layer in words and "STRIPE" in words:
                index = words.index(layer)
                width = float(words[index + 1]) / dbu
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                x0, y0, x1, y1 = [float(n) / dbu for n in corners[0] + corners[1]]
                if x0 != x1:
                    sys.exit(f"{layer} strap of {net} is not vertical: {line.strip()}")
                straps.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1), width))
    if die is None or not straps:
        sys.exit(f"no die area or no {layer} straps in {path}")
    return die, straps


def grid(first, last, centre, pitch):
    """Grid lines through centre, spaced by pitch, inside [first, last]."""
    lines = []
    position = centre - pitch * int((centre - first) // pitch)
    while position <= last:
        lines.append(position)
        position += pitch
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=100.0)
    parser.add_argument("--pad", type=float, default=20.0)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    arguments = parser.parse_args()

    die, straps = read_straps(arguments.def_file, arguments.layer)
    x_centre = (die[0] + die[2]) / 2
    y_centre = (die[1] + die[3]) / 2
    offsets = {arguments.power: 0.0, arguments.ground: arguments.pitch / 2}

    for net, offset in offsets.items():
        if net not in straps:
            sys.exit(f"no {arguments.layer} strap of {net}")
        xs = grid(die[0], die[2], x_centre + offset, arguments.pitch)
        ys = grid(die[1], die[3], y_centre + offset, arguments.pitch)
        points = []
        half = arguments.pad / 2
        for bump_y in ys:
            for bump_x in xs:
                under = [strap for strap in straps[net] if abs(strap[0] - bump_x) < half + strap[3] / 2]
                if not under:
                    sys.exit(f"no {arguments.layer} strap of {net} under the bump at ({bump_x:.3f}, {bump_y:.3f})")
                for x, bottom, top, width in under:
                    count = max(1, int(arguments.pad // arguments.step))
                    for index in range(count):
                        y = bump_y - half + arguments.step * (index + 0.5)
                        if bottom <= y <= top:
                            points.append(f'["{arguments.layer}", {x:.3f}, {y:.3f}]')
        if not points:
            sys.exit(f"no bump of {net} falls on the die")
        lines = [", ".join(points[index:index + 5]) for index in range(0, len(points), 5)]
        print(f"sources.{net} = [\n    " + ",\n    ".join(lines) + ",\n]")


if __name__ == "__main__":
    main()
