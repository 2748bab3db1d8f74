#!/usr/bin/env python3
"""Holds a placed dwb layout (DEF) and the flow's settings to the floorplan targets."""

import argparse
import glob
import os
import re
import sys

MACROS = {"fakeram_256x64": 11, "fakeregfile_128x64": 4}
PIN_EDGES = [
    (re.compile(r"s_axis_"), "west", "west_pin_layers"),
    (re.compile(r"m_axis_"), "east", "east_pin_layers"),
    (re.compile(r".*"), "south", "south_pin_layers"),
]
SUPPLY_NETS = {"VDD", "VSS"}


def read_settings(path):
    """Scalar and list values of the 'set NAME VALUE' lines."""
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                value = match.group(2).strip("{}")
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, rows, components, pins and blockages of a DEF, in microns."""
    layout = {"rows": [], "components": [], "pins": {}, "blockages": []}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                layout["die"] = [n / layout["dbu"] for n in numbers[:4]]
            elif words[0] == "ROW":
                layout["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    layout[section.lower()] = layout.get(section.lower(), [])
                    parse_statement(section, statement, layout)
                    statement = ""
    return layout


def parse_statement(section, statement, layout):
    dbu = layout["dbu"]
    if section == "COMPONENTS":
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if match:
            name, master, _, x, y, orientation = match.groups()
            layout["components"].append((name, master, int(x) / dbu, int(y) / dbu, orientation))
        else:
            layout["components"].append((statement.split()[1], statement.split()[2], None, None, None))
    elif section == "PINS":
        name = statement.split()[1].replace("\\", "")
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layout["pins"][name] = {
            "net": net.group(1) if net else name,
            "layers": layers,
            "location": (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None,
        }
    elif section == "BLOCKAGES":
        kind = "layer" if "LAYER" in statement else "placement"
        layer = re.search(r"LAYER\s+(\S+)", statement)
        rects = re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        for rect in rects:
            box = [int(n) / dbu for n in rect]
            layout["blockages"].append({
                "kind": kind,
                "layer": layer.group(1) if layer else None,
                "soft": "SOFT" in statement,
                "box": box,
            })


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, passed, what):
        print(("PASS " if passed else "FAIL ") + what)
        if not passed:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF of the block")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    for path in (args.def_file, args.settings):
        if not os.path.isfile(path):
            print(f"FAIL missing file {path}")
            return 1
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(args.platform, "lef", f"{macro}.lef") for macro in MACROS]
    if len(lefs) < 3 or not all(os.path.isfile(path) for path in lefs):
        print(f"FAIL platform LEFs not found under {args.platform}")
        return 1

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(lefs)
    layout = read_def(args.def_file)
    report = Report()

    needed = ("synthesized_cell_area", "macro_area", "target_utilization", "aspect", "core_margin",
              "row_halo", "row_halo_vertical", "south_band", "signal_layers", "m7_period_tracks",
              "m7_reserved_tracks", "west_pin_layers", "east_pin_layers", "south_pin_layers")
    missing = [name for name in needed if name not in settings]
    if missing or "die" not in layout:
        print(f"FAIL settings or DEF incomplete: {' '.join(missing) or 'DIEAREA'}")
        return 1

    # Outline
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    margin = float(settings["core_margin"])
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height
    start = (float(settings["synthesized_cell_area"]) + float(settings["macro_area"])) / core_area
    target = float(settings["target_utilization"])
    report.check(abs(start - target) <= 0.01,
                 f"starting utilization {100 * start:.1f}% (target {100 * target:.0f}%, core {core_width:.2f} x {core_height:.2f} um)")
    ratio = core_width / core_height
    report.check(abs(ratio - float(settings["aspect"])) <= 0.05 and core_width > core_height,
                 f"aspect {ratio:.3f} with the long side west to east")

    # Placement and its utilization
    unplaced = [c[0] for c in layout["components"] if c[2] is None]
    unknown = sorted({c[1] for c in layout["components"] if c[1] not in sizes})
    report.check(not unplaced, f"every instance placed ({len(unplaced)} not)")
    report.check(not unknown, f"every master has a LEF size ({' '.join(unknown[:5])})")
    area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in layout["components"] if c[1] in sizes)
    report.check(area / core_area <= 0.80, f"placed utilization {100 * area / core_area:.1f}% (scan, taps and repair included; at most 80%)")

    # Macros
    macros = [c for c in layout["components"] if c[1] in MACROS]
    counts = {master: sum(1 for c in macros if c[1] == master) for master in MACROS}
    report.check(counts == MACROS, f"macros {counts}")
    boxes = []
    band_top = core[1] + float(settings["south_band"])
    for name, master, x, y, orientation in macros:
        if x is None:
            continue
        width, height = sizes[master]
        box = (x, y, x + width, y + height)
        boxes.append(box)
        report.check(orientation in ("N", "FN"), f"macro {name} orientation {orientation}")
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        report.check(inside and box[1] >= band_top - 1e-6, f"macro {name} inside the core and above the south band")

    # Keep-outs: no row within the halo of a macro, and soft blockages in narrow gaps
    halo_x = float(settings["row_halo"]) - 1e-3
    halo_y = float(settings["row_halo_vertical"]) - 1e-3
    dbu = layout["dbu"]
    intruding = 0
    for row in layout["rows"]:
        x, y = float(row[3]) / dbu, float(row[4]) / dbu
        count = int(row[7])
        step = float(row[11]) / dbu
        row_box = (x, y, x + count * step, y + 0.27)
        for box in boxes:
            if row_box[0] < box[2] + halo_x and row_box[2] > box[0] - halo_x and row_box[1] < box[3] + halo_y and row_box[3] > box[1] - halo_y:
                intruding += 1
    report.check(layout["rows"] and intruding == 0, f"rows keep out of the macro halos ({intruding} rows inside)")
    soft = [b for b in layout["blockages"] if b["kind"] == "placement" and b["soft"]]
    report.check(len(soft) > 0, f"soft placement blockages in narrow gaps: {len(soft)}")

    # Pins by edge and layer
    wrong = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["net"] in SUPPLY_NETS:
            continue
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        edge = min(distances, key=distances.get)
        for pattern, wanted, layers_key in PIN_EDGES:
            if pattern.match(name):
                layers = settings[layers_key].split()
                if edge != wanted or not pin["layers"] or not set(pin["layers"]) <= set(layers):
                    wrong.append(f"{name} on {edge} {'/'.join(pin['layers'])}")
                break
    report.check(not wrong, f"every port on its edge and layers ({'; '.join(wrong[:6])})")
    west = [p["location"][1] for n, p in layout["pins"].items() if n.startswith("s_axis_") and p["location"]]
    if west:
        spread = (max(west) - min(west)) / core_height
        report.check(spread >= 0.9, f"input stream spread over {100 * spread:.0f}% of the west edge")
    for name in ("VDD", "VSS"):
        supply = [p for p in layout["pins"].values() if p["net"] == name]
        report.check(supply and all(set(p["layers"]) == {"M9"} for p in supply), f"{name} pins on M9 only")

    # Routing layers and the M7 reservation
    top = settings["signal_layers"].split("-")[-1]
    report.check(top == "M7", f"signal routing top layer {top}")
    bands = [b["box"] for b in layout["blockages"] if b["kind"] == "layer" and b["layer"] == "M7"]
    covered = sum(b[2] - b[0] for b in bands if b[1] <= die_y0 + 1e-6 and b[3] >= die_y1 - 1e-6)
    share = covered / (die_x1 - die_x0)
    wanted = int(settings["m7_reserved_tracks"]) / int(settings["m7_period_tracks"])
    report.check(abs(share - wanted) <= 0.02, f"M7 reserved for the top over the full height: {100 * share:.1f}% of the width (target {100 * wanted:.1f}%)")

    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
