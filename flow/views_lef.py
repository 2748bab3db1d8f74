#!/usr/bin/env python3
"""Opens the reserved M7 bands in the dwb abstract and obstructs the rest of M7."""

import argparse
import re
import sys

# Each opening reaches one and a half pitches past the centre of the outer
# reserved track. The router keeps 0.072 um from an obstruction (M7 spacing
# to wide metal), which the outer reserved tracks still have (0.080 um),
# while the next track outside comes within 0.016 um of it and stays closed.
OPENING_MARGIN_PITCHES = 1.5


def nanometres(text):
    return round(float(text) * 1000)


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def read_bands(path):
    """Track grid and band edges of the bands file, in nm."""
    grid = None
    bands = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "tracks" and len(words) == 5:
                grid = (nanometres(words[1]), nanometres(words[2]), int(words[3]), nanometres(words[4]))
            elif words[0] == "band" and len(words) == 3:
                bands.append((nanometres(words[1]), nanometres(words[2])))
            else:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
    if grid is None or not bands:
        raise ValueError(f"{path}: no track grid or no band")
    return grid, bands


def openings(grid, bands, width):
    """Open x ranges of M7, one for each run of reserved tracks."""
    origin, pitch, count, wire = grid
    reserved = []
    for track in range(count):
        centre = origin + track * pitch
        if any(low <= centre - wire // 2 and centre + wire // 2 <= high for low, high in bands):
            reserved.append(track)
    runs = []
    for track in reserved:
        if runs and runs[-1][1] == track - 1:
            runs[-1][1] = track
        else:
            runs.append([track, track])
    margin = round(OPENING_MARGIN_PITCHES * pitch)
    ranges = []
    for first, last in runs:
        low = max(0, origin + first * pitch - margin)
        high = min(width, origin + last * pitch + margin)
        ranges.append((low, high))
    return ranges, len(reserved)


def m7_shapes(path):
    """Every M7 rectangle of a LEF macro, pins and obstructions alike."""
    shapes = []
    layer = None
    with open(path) as text:
        for line in text:
            stripped = line.lstrip()
            if stripped.startswith("LAYER "):
                layer = stripped.split()[1]
            elif stripped.startswith("RECT ") and layer == "M7":
                words = stripped.split()
                shapes.append(tuple(nanometres(word) for word in words[1:5]))
            elif stripped.startswith(("END", "PIN ", "OBS")):
                layer = None
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("blocked", help="abstract with every layer obstructed over the die")
    parser.add_argument("shapes", help="abstract with the exact shapes, bands removed")
    parser.add_argument("bands", help="track grid and reserved bands of the database")
    parser.add_argument("output", help="hand-off LEF")
    args = parser.parse_args()

    with open(args.blocked) as text:
        lines = text.read().split("\n")
    size = next((line for line in lines if line.strip().startswith("SIZE ")), None)
    if size is None:
        sys.exit(f"{args.blocked}: no SIZE")
    words = size.split()
    width, height = nanometres(words[1]), nanometres(words[3])

    grid, bands = read_bands(args.bands)
    ranges, reserved = openings(grid, bands, width)

    # No metal of the block may stand in an opening
    intruders = [shape for shape in m7_shapes(args.shapes)
                 if any(shape[0] < high and shape[2] > low for low, high in ranges)]
    if intruders:
        for shape in intruders[:20]:
            print("M7 metal in an opening: RECT " + " ".join(microns(value) for value in shape), file=sys.stderr)
        sys.exit(f"{len(intruders)} M7 shapes of the block lie in the reserved bands")

    # Obstruction between the openings
    closed = []
    start = 0
    for low, high in ranges:
        if low > start:
            closed.append((start, low))
        start = max(start, high)
    if start < width:
        closed.append((start, width))
    rectangles = [f"     RECT  {microns(low)} 0 {microns(high)} {microns(height)} ;" for low, high in closed]

    # The M7 entry of OBS
    try:
        obs = lines.index("  OBS")
    except ValueError:
        sys.exit(f"{args.blocked}: no OBS")
    try:
        layer = next(index for index in range(obs, len(lines)) if re.match(r"\s*LAYER M7 ;", lines[index]))
    except StopIteration:
        sys.exit(f"{args.blocked}: M7 is not obstructed")
    end = layer + 1
    while end < len(lines) and lines[end].lstrip().startswith("RECT "):
        end += 1
    lines[layer + 1:end] = rectangles

    with open(args.output, "w") as text:
        text.write("\n".join(lines))
    print(f"M7: {len(ranges)} openings, {reserved} reserved tracks of {grid[2]}, {len(closed)} obstruction rectangles")


if __name__ == "__main__":
    main()
