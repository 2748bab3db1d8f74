#!/usr/bin/env python3
"""Feed points for the static IR-drop analysis, under bumps over the M9 straps.

Bumps lie on a square grid, with the ground grid offset by half a pitch in
both directions. The grid's phase against the die is given as a fraction of
the pitch (0 puts a supply bump on the die's centre), since each placement of
the block sits at another phase under the top's bumps. Each bump lands on the
straps of its net under a square pad, and each such strap is fed at points
spaced evenly along the part of the pad that lies on the die.
"""

import argparse
import math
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


def grid(first, last, through, pitch):
    """Grid lines through a point, spaced by pitch, inside [first, last]."""
    lines = []
    position = through - pitch * math.floor((through - first) / pitch)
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
    parser.add_argument("--x-phase", type=float, default=0.0)
    parser.add_argument("--y-phase", type=float, default=0.0)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--output", help="write a sign-off include file instead of printing the lists")
    arguments = parser.parse_args()

    die, straps = read_straps(arguments.def_file, arguments.layer)
    pitch = arguments.pitch
    half = arguments.pad / 2
    x_through = (die[0] + die[2]) / 2 + arguments.x_phase * pitch
    y_through = (die[1] + die[3]) / 2 + arguments.y_phase * pitch
    offsets = {arguments.power: 0.0, arguments.ground: pitch / 2}

    text = []
    for net, offset in offsets.items():
        if net not in straps:
            sys.exit(f"no {arguments.layer} strap of {net}")
        xs = grid(die[0] - half, die[2] + half, x_through + offset, pitch)
        ys = grid(die[1] - half, die[3] + half, y_through + offset, pitch)
        points = []
        bumps = []
        for bump_y in ys:
            for bump_x in xs:
                under = [strap for strap in straps[net] if abs(strap[0] - bump_x) < half + strap[3] / 2]
                count = max(1, int(arguments.pad // arguments.step))
                landed = False
                for x, bottom, top, width in under:
                    for index in range(count):
                        y = bump_y - half + arguments.step * (index + 0.5)
                        if bottom <= y <= top:
                            points.append(f'["{arguments.layer}", {x:.3f}, {y:.3f}]')
                            landed = True
                if landed:
                    bumps.append(f"({bump_x:.2f}, {bump_y:.2f})")
        if not points:
            sys.exit(f"no bump of {net} falls on the die")
        lines = [", ".join(points[index:index + 5]) for index in range(0, len(points), 5)]
        text.append(f"# {net}: {len(bumps)} bumps at " + " ".join(bumps))
        text.append(f"sources.{net} = [\n    " + ",\n    ".join(lines) + ",\n]")

    if not arguments.output:
        print("\n".join(text))
        return
    words = sys.argv[1:]
    if "--output" in words:
        index = words.index("--output")
        words = words[:index] + words[index + 2:]
    command = " ".join(["scripts/ir_sources.py"] + [word for word in words if not word.startswith("--output=")])
    header = [
        f"# Generated by scripts/ir_sources.py; do not edit. Command: {command}",
        f"# Bumps {pitch:g} um apart, phase ({arguments.x_phase:g}, {arguments.y_phase:g}) of the pitch from the die's centre,"
        f" {arguments.ground} offset by half a pitch, {arguments.pad:g} um pads, points {arguments.step:g} um apart",
        "[power]",
    ]
    with open(arguments.output, "w") as out:
        out.write("\n".join(header + text) + "\n")


if __name__ == "__main__":
    main()
