#!/usr/bin/env python3
"""Holds the dwb hand-off LEF to the outline, the pin table and the reserved M7 bands."""

import argparse
import re
import sys

# Outline, pins and M7 reservation of the specification (Floorplan, Pins and
# Routing layers), in nm
DIE = (231120, 154980)
PIN_TABLE = [
    ("west", re.compile(r"s_axis_\w+(\[\d+\])?$"), {"M4", "M6"}, 259),
    ("east", re.compile(r"m_axis_\w+(\[\d+\])?$"), {"M4", "M6"}, 260),
    ("south", re.compile(r"(clk|pclk|rst_n|presetn|irq|test_mode|scan_en|apb_\w+(\[\d+\])?|scan_(in|out)\[\d+\])$"),
     {"M5"}, 120),
]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M8", "M9"]
PERIOD_TRACKS = 192
RESERVED_TRACKS = 64
PERIOD = 12288
DIE_TRACKS = 3611
DIE_RESERVED = 1195

# M7 track grid of the platform and spacing of the technology LEF
M7_ORIGIN = 16
M7_PITCH = 64
M7_WIRE = 32
M7_SPACING = 32
M7_WIDE_SPACING = 72


class LefError(Exception):
    pass


def nanometres(text):
    try:
        return round(float(text) * 1000)
    except ValueError:
        raise LefError(f"not a number: {text}") from None


def read_lef(path):
    """Size, pins and obstructions of the one macro of a LEF file."""
    with open(path) as text:
        source = re.sub(r"#[^\n]*", "", text.read())
    statements = [statement.split() for statement in re.split(r";|\n", source)]
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    block = None
    for words in statements:
        if not words:
            continue
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO":
                macro = words[1]
            continue
        if block is None:
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (nanometres(words[1]), nanometres(words[3]))
            elif keyword == "PIN":
                pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
                block = "pin"
            elif keyword == "OBS":
                block = "obs"
                layer = None
            elif keyword == "END" and words[1:] == [macro]:
                break
            elif keyword == "MACRO":
                raise LefError(f"a second macro {words[1]} after {macro}")
            elif keyword not in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"):
                raise LefError(f"cannot read '{' '.join(words)}' in {macro}")
        elif block in ("pin", "port"):
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                pass
            elif keyword == "PORT":
                block = "port"
                layer = None
            elif keyword == "LAYER" and block == "port":
                layer = words[1]
            elif keyword == "RECT" and block == "port" and layer and len(words) == 5:
                pin["shapes"].append((layer, tuple(nanometres(word) for word in words[1:5])))
            elif keyword == "END" and block == "port" and len(words) == 1:
                block = "pin"
            elif keyword == "END" and block == "pin" and len(words) == 2:
                block = None
            else:
                raise LefError(f"cannot read '{' '.join(words)}' in a pin")
        elif block == "obs":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer and len(words) == 5:
                obstructions.setdefault(layer, []).append(tuple(nanometres(word) for word in words[1:5]))
            elif keyword == "END" and len(words) == 1:
                block = None
            else:
                raise LefError(f"cannot read '{' '.join(words)}' in OBS")
    else:
        raise LefError("no macro" if macro is None else f"no END {macro}")
    if size is None:
        raise LefError(f"{macro} has no SIZE")
    return {"macro": macro, "size": size, "pins": pins, "obstructions": obstructions}


def read_def_die(path):
    with open(path) as text:
        dbu = None
        for line in text:
            words = line.split()
            if words[:1] == ["UNITS"]:
                dbu = float(words[3])
            elif words[:1] == ["DIEAREA"] and dbu:
                numbers = [float(number) for number in re.findall(r"-?\d+", line)]
                return (round((numbers[2] - numbers[0]) * 1000 / dbu), round((numbers[3] - numbers[1]) * 1000 / dbu))
    raise LefError(f"{path}: no DIEAREA")


def read_bands(path):
    """Reserved tracks of the bands file that the views session writes."""
    bands = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["band"] and len(words) == 3:
                bands.append((nanometres(words[1]), nanometres(words[2])))
            elif words[:1] != ["tracks"] and words:
                raise LefError(f"{path}: cannot read '{line.strip()}'")
    if not bands:
        raise LefError(f"{path}: no band")
    reserved = set()
    for track in range(DIE_TRACKS):
        centre = M7_ORIGIN + track * M7_PITCH
        if any(low <= centre - M7_WIRE // 2 and centre + M7_WIRE // 2 <= high for low, high in bands):
            reserved.add(track)
    return reserved


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    sides = [side for side, touches in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                        ("north", y1 == height)) if touches]
    return sides[0] if len(sides) == 1 else None


def check_pins(lef, problems):
    width, height = lef["size"]
    counts = {side: 0 for side, *_ in PIN_TABLE}
    for name, pin in sorted(lef["pins"].items()):
        if not pin["shapes"]:
            problems.append(f"pin {name} has no shape")
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if x0 < 0 or y0 < 0 or x1 > width or y1 > height or x0 >= x1 or y0 >= y1:
                problems.append(f"pin {name} has a shape outside the outline on {layer}")
        if name in SUPPLY_PINS:
            if pin["use"] != SUPPLY_PINS[name]:
                problems.append(f"pin {name} is USE {pin['use']}, not {SUPPLY_PINS[name]}")
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {SUPPLY_LAYER}:
                problems.append(f"pin {name} is on {', '.join(sorted(layers))}, not {SUPPLY_LAYER}")
            continue
        entry = next((entry for entry in PIN_TABLE if entry[1].match(name)), None)
        if entry is None:
            problems.append(f"pin {name} is not in the pin table")
            continue
        side, _, layers, _ = entry
        counts[side] += 1
        if pin["use"] not in (None, "SIGNAL", "CLOCK"):
            problems.append(f"pin {name} is USE {pin['use']}")
        for layer, box in pin["shapes"]:
            found = side_of(box, width, height)
            if found != side:
                problems.append(f"pin {name} is on the {found or 'no single'} edge, not {side}")
            if layer not in layers:
                problems.append(f"pin {name} is on {layer}, not {' or '.join(sorted(layers))}")
    for side, _, _, count in PIN_TABLE:
        if counts[side] != count:
            problems.append(f"{counts[side]} pins on the {side} edge, not {count}")
    for name in SUPPLY_PINS:
        if name not in lef["pins"]:
            problems.append(f"no supply pin {name}")


def check_blocked_layers(lef, problems):
    width, height = lef["size"]
    for layer in BLOCKED_LAYERS:
        boxes = lef["obstructions"].get(layer, [])
        if not any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in boxes):
            problems.append(f"{layer} is not obstructed over the whole outline")


def track_states(lef, problems):
    """Each M7 track as open, closed or unclear to a router that keeps spacing from the obstruction."""
    width, height = lef["size"]
    intervals = []
    for x0, y0, x1, y1 in lef["obstructions"].get("M7", []):
        if y0 > 0 or y1 < height:
            problems.append(f"M7 obstruction {x0 / 1000}..{x1 / 1000} does not run over the whole height")
        intervals.append((x0, x1))
    intervals.sort()
    count = (width - M7_ORIGIN - M7_WIRE // 2) // M7_PITCH + 1
    states = []
    for track in range(count):
        centre = M7_ORIGIN + track * M7_PITCH
        left, right = centre - M7_WIRE // 2, centre + M7_WIRE // 2
        distance = min((max(x0 - right, left - x1, 0) for x0, x1 in intervals), default=width)
        if distance >= M7_WIDE_SPACING:
            states.append("open")
        elif distance < M7_SPACING:
            states.append("closed")
        else:
            states.append("unclear")
    return states


def check_m7(lef, problems, reserved):
    states = track_states(lef, problems)
    count = len(states)
    if count != DIE_TRACKS:
        problems.append(f"{count} M7 tracks over the outline, not {DIE_TRACKS}")
    unclear = [track for track, state in enumerate(states) if state == "unclear"]
    if unclear:
        problems.append(f"{len(unclear)} M7 tracks between {M7_SPACING} and {M7_WIDE_SPACING} nm from the obstruction "
                        f"(first {unclear[0]}), open to some routers only")
    opened = [track for track, state in enumerate(states) if state == "open"]
    runs = []
    for track in opened:
        if runs and runs[-1][1] == track - 1:
            runs[-1][1] = track
        else:
            runs.append([track, track])
    if not runs:
        problems.append("no M7 track is open")
        return
    for first, last in runs:
        length = last - first + 1
        cut = first == 0 or last == count - 1
        if length > RESERVED_TRACKS or (length < RESERVED_TRACKS and not cut):
            problems.append(f"M7 band of tracks {first}..{last} is {length} tracks wide, not {RESERVED_TRACKS}")
    for before, after in zip(runs, runs[1:]):
        step = after[1] - before[1] if before[0] == 0 else after[0] - before[0]
        if step * M7_PITCH != PERIOD:
            problems.append(f"M7 bands at tracks {before[0]} and {after[0]} are {step * M7_PITCH / 1000:.3f} um apart, "
                            f"not {PERIOD / 1000:.3f}")
    if runs[0][0] >= PERIOD_TRACKS - RESERVED_TRACKS or count - 1 - runs[-1][1] >= PERIOD_TRACKS - RESERVED_TRACKS:
        problems.append("a band is missing at an edge of the outline")
    if len(opened) != DIE_RESERVED:
        problems.append(f"{len(opened)} M7 tracks are open, not {DIE_RESERVED} of {DIE_TRACKS}")
    if reserved is not None and set(opened) != reserved:
        extra = sorted(set(opened) - reserved)
        missing = sorted(reserved - set(opened))
        problems.append(f"open M7 tracks differ from the reserved bands of the layout: "
                        f"{len(extra)} open but not reserved, {len(missing)} reserved but closed")
    return len(runs), len(opened), count


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="hand-off LEF of dwb")
    parser.add_argument("--bands", help="reserved M7 bands of the layout, as the views session writes them")
    parser.add_argument("--def", dest="def_file", help="layout whose die the LEF must match")
    args = parser.parse_args(argv)

    try:
        lef = read_lef(args.lef)
        reserved = read_bands(args.bands) if args.bands else None
        layout_die = read_def_die(args.def_file) if args.def_file else None
    except (OSError, LefError) as error:
        print(f"LEF check: cannot run: {error}")
        return 2

    problems = []
    if lef["macro"] != "dwb":
        problems.append(f"macro is {lef['macro']}, not dwb")
    if lef["size"] != DIE:
        problems.append(f"size is {lef['size'][0] / 1000} x {lef['size'][1] / 1000} um, "
                        f"not the die's {DIE[0] / 1000} x {DIE[1] / 1000}")
    if layout_die is not None and lef["size"] != layout_die:
        problems.append(f"size differs from the layout's die {layout_die[0] / 1000} x {layout_die[1] / 1000} um")
    check_pins(lef, problems)
    check_blocked_layers(lef, problems)
    found = check_m7(lef, problems, reserved)

    signal_pins = len(lef["pins"]) - sum(name in lef["pins"] for name in SUPPLY_PINS)
    print(f"size {lef['size'][0] / 1000} x {lef['size'][1] / 1000} um, {signal_pins} signal pins, "
          f"obstructed: {', '.join(sorted(lef['obstructions']))}")
    if found:
        print("M7: {} open bands, {} of {} tracks open".format(*found))
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if len(problems) > 40:
        print(f"FAIL and {len(problems) - 40} more")
    print("LEF check: " + ("PASS" if not problems else f"FAIL ({len(problems)} problems)"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
