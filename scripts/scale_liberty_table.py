#!/usr/bin/env python3
"""Writes a copy of a Liberty model with one table of one pin scaled, as a broken input for the model check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--table", required=True, help="first table of this kind in the pin, such as cell_rise")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    with open(args.liberty) as text:
        lines = text.read().split("\n")
    try:
        pin = next(index for index, line in enumerate(lines) if line.strip() == f'pin("{args.pin}") {{')
        table = next(index for index in range(pin, len(lines)) if lines[index].strip().startswith(args.table + "("))
    except StopIteration:
        sys.exit(f"{args.liberty}: no {args.table} table in pin {args.pin}")

    def scale(match):
        return f"{float(match.group(0)) * args.factor:.2f}"

    index = table + 1
    while not lines[index].strip().startswith("}"):
        if '"' in lines[index]:
            head, quoted, tail = lines[index].split('"', 2)
            lines[index] = head + '"' + re.sub(r"-?\d+(\.\d+)?", scale, quoted) + '"' + tail
        index += 1

    with open(args.output, "w") as text:
        text.write("\n".join(lines))
    print(f"{args.output}: {args.table} of {args.pin} scaled by {args.factor}")


if __name__ == "__main__":
    main()
