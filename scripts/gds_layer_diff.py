#!/usr/bin/env python3
"""Names the layers whose shapes differ between two GDS files of one block.

The top cell's own shapes are compared layer by layer as merged regions,
and its instances (cells, vias) by cell and placement; an instance present
in only one file counts on every layer of its cell. Cells of the same name
are taken as the same, as they come from the same libraries.
"""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def cell_layers(layout, cell_index, memo):
    """Layers with shapes anywhere in a cell"""
    if cell_index in memo:
        return memo[cell_index]
    cell = layout.cell(cell_index)
    found = {layer for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()}
    for child in cell.each_child_cell():
        found |= cell_layers(layout, child, memo)
    memo[cell_index] = found
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lyp", help="KLayout layer properties, for the layers' names")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"gds_layer_diff: FAIL, cannot read {path}: {error}")
        layouts.append(layout)
    before, after = layouts
    if before.top_cell().name != after.top_cell().name:
        sys.exit("gds_layer_diff: FAIL, the top cells differ in name")

    names = {}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            names[(info.layer, info.datatype)] = info
    changed = {}
    for key in sorted(names):
        counts = []
        regions = []
        for layout in layouts:
            index = layout.find_layer(key[0], key[1])
            shapes = db.Region() if index is None else db.Region(layout.top_cell().shapes(index))
            counts.append(shapes.count())
            regions.append(shapes)
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            changed[key] = [f"{difference.area() * before.dbu * before.dbu:.3f} um2 of own shapes differ"]

    placements = []
    for layout in layouts:
        placed = Counter()
        for inst in layout.top_cell().each_inst():
            placed[(inst.cell.name, str(inst.trans))] += 1
        placements.append(placed)
    memo = [{}, {}]
    for side, layout in enumerate(layouts):
        other = placements[1 - side]
        for inst in layout.top_cell().each_inst():
            key = (inst.cell.name, str(inst.trans))
            if placements[side][key] > other.get(key, 0):
                for layer in cell_layers(layout, inst.cell_index, memo[side]):
                    info = layout.get_info(layer)
                    changed.setdefault((info.layer, info.datatype), []).append(
                        f"{'removed' if side == 0 else 'added'} {inst.cell.name}")

    titles = {}
    if args.lyp:
        text = open(args.lyp).read()
        for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*)</name>\s*<source>(\d+)/(\d+)@", text):
            titles[(int(layer), int(datatype))] = name.strip()

    def title(key):
        return f"{key[0]}/{key[1]}" + (f" ({titles[key]})" if key in titles else "")

    instances = [sum(p.values()) for p in placements]
    lines = [f"GDS layers compared: {len(names)}; top-cell instances {instances[0]} and {instances[1]}"]
    for key in sorted(changed):
        notes = Counter(changed[key])
        text = ", ".join(f"{count} {note}" if count > 1 else note for note, count in sorted(notes.items())[:6])
        lines.append(f"changed {title(key)}: {text}")
    unchanged = sorted(set(names) - set(changed))
    lines.append("unchanged: " + ", ".join(title(k) for k in unchanged))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
