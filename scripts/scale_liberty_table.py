#!/usr/bin/env python3
"""Writes a copy of a Liberty model with one table of one pin scaled or shifted, as a broken input for the model check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--table", required=True, help="first table of this kind in the pin, such as cell_rise")
    parser.add_argument("--factor", type=float, default=1.0)
    parser.add_argument("--add", type=float, default=0.0, help="added to every value after scaling, in the model's unit")
    args = parser.parse_args()

    with open(args.liberty) as text:
        lines = text.read().split("\n")
    try:
        pin = next(index for index, line in enumerate(lines) if line.strip() == f'pin("{args.pin}") {{')
        table = next(index for index in range(pin, len(lines)) if lines[index].strip().startswith(args.table + "("))
    except StopIteration:
        sys.exit(f"{args.liberty}: no {args.table} table in pin {args.pin}")

    def scale(match):
        return f"{float(match.group(0)) * args.factor + args.add:.2f}"

    # values only, so that the table's own indices stay
    index = table + 1
    in_values = False
    changed = 0
    while not lines[index].strip().startswith("}"):
        in_values = in_values or lines[index].strip().startswith("values")
        if in_values and '"' in lines[index]:
            parts = lines[index].split('"')
            for quoted in range(1, len(parts), 2):
                parts[quoted] = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", scale, parts[quoted])
            lines[index] = '"'.join(parts)
            changed += 1
        if in_values and ");" in lines[index]:
            break
        index += 1
    if not changed:
        sys.exit(f"{args.liberty}: no values in the {args.table} table of pin {args.pin}")

    with open(args.output, "w") as text:
        text.write("\n".join(lines))
    print(f"{args.output}: {args.table} of {args.pin} scaled by {args.factor}, plus {args.add}")


if __name__ == "__main__":
    main()
