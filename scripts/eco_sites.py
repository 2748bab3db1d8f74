#!/usr/bin/env python3
"""Free row gaps of a routed DEF that new cells of an ECO may take, judged by the M2 wires above them."""

import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRE = re.compile(r"^(?:\+\s*ROUTED|NEW)\s+(\S+)\s+(\d+)?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--window", required=True, help="X0,Y0,X1,Y1 in um: gaps outside it are left as they are")
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--margin", type=float, default=0.1, help="um beyond each end of a gap in which a wire counts")
    parser.add_argument("--gate-tracks", type=int, default=1, help="most M2 wires above a gap that other cells take")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    units = 1000
    fills = defaultdict(list)
    wires = defaultdict(list)
    widths = {"FILLER": 0.108, "FILLERxp5": 0.054}
    section = None
    with open(args.def_file) as design:
        for line in design:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match and match.group(2).startswith("FILLER"):
                    kind = match.group(2).split("_ASAP7")[0]
                    if kind not in widths:
                        sys.exit(f"eco_sites: FAIL, unknown fill cell {match.group(2)}")
                    x, y = int(match.group(3)), int(match.group(4))
                    fills[y].append((x, x + round(widths[kind] * units)))
            elif section == "nets":
                match = WIRE.match(text)
                if not match or match.group(1) != "M2":
                    continue
                previous = None
                for px, py in POINT.findall(text):
                    x = previous[0] if px == "*" else int(px)
                    y = previous[1] if py == "*" else int(py)
                    if previous is not None and previous[1] == y:
                        wires[y].append((min(x, previous[0]), max(x, previous[0])))
                    elif previous is None and "RECT" not in text:
                        wires[y].append((x, x))
                    previous = (x, y)
    if not fills or not wires:
        sys.exit("eco_sites: FAIL, no fill cells or no M2 wires read")

    x0, y0, x1, y1 = (round(float(value) * units) for value in args.window.split(","))
    height = round(args.row_height * units)
    margin = round(args.margin * units)
    wire_rows = sorted(wires)

    # Gaps: runs of abutting fill cells in a row
    blocked = {0: [], 1: []}
    counts = defaultdict(int)
    for y, spans in fills.items():
        if not y0 <= y < y1:
            continue
        spans.sort()
        gaps = []
        for start, end in spans:
            if gaps and gaps[-1][1] == start:
                gaps[-1][1] = end
            else:
                gaps.append([start, end])
        for start, end in gaps:
            if end <= x0 or start >= x1:
                continue
            tracks = set()
            for track in wire_rows:
                if track <= y or track >= y + height:
                    continue
                if any(a < end + margin and b > start - margin for a, b in wires[track]):
                    tracks.add(track)
            counts[min(len(tracks), args.gate_tracks + 1)] += 1
            # Flops carry M2 in their pins and take only gaps with no M2
            # wire above them
            if tracks:
                blocked[0].append((start, y, end, y + height))
            if len(tracks) > args.gate_tracks:
                blocked[1].append((start, y, end, y + height))

    with open(args.tcl, "w") as out:
        out.write(f"# Gaps in the window {args.window} um closed to new cells, from {args.def_file}\n")
        for name, boxes in (("flop_blocked", blocked[0]), ("gate_blocked", blocked[1])):
            out.write(f"set {name} {{\n")
            for box in boxes:
                out.write("    {" + " ".join(str(value) for value in box) + "}\n")
            out.write("}\n")
    print(f"eco_sites: gaps with no M2 wire {counts[0]}, with 1 to {args.gate_tracks} {sum(counts[n] for n in range(1, args.gate_tracks + 1))}, "
          f"with more {counts[args.gate_tracks + 1]}; "
          f"{len(blocked[0])} closed to flops, {len(blocked[1])} to other cells")


if __name__ == "__main__":
    main()
