#!/usr/bin/env python3
"""Writes the cell models that a gate-level netlist of dwb needs into one file."""

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP\w*)_ASAP7_75t_")


def read_models(paths):
    """Module and primitive texts by name, the first definition of each."""
    modules = {}
    primitives = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def netlist_masters(path, top):
    """Masters instantiated in the netlist's top module."""
    with open(path) as source:
        text = source.read()
    match = re.search(rf"^module\s+{top}\b(.*?)^endmodule\b", text, re.M | re.S)
    if not match:
        sys.exit(f"gate_cells: no module {top} in {path}")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    return sorted({m.group(1) for m in INSTANCE.finditer(match.group(1))} - keywords)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dwb")
    parser.add_argument("--macros", nargs="*", default=[], help="modules given elsewhere")
    parser.add_argument("--output", required=True)
    parser.add_argument("models", nargs="+", help="model files, earlier ones win")
    args = parser.parse_args()

    modules, primitives = read_models(args.models)
    masters = [m for m in netlist_masters(args.netlist, args.top) if m not in args.macros]

    # The kit models only the regular-Vt cells. The other Vt flavours
    # share their function, so each gets a renamed copy of the R model.
    cells = []
    missing = []
    for master in masters:
        if master in modules:
            cells.append(modules[master])
            continue
        flavour = VT_SUFFIX.match(master)
        if flavour and flavour.group(1) + "R" in modules:
            text = modules[flavour.group(1) + "R"]
            cells.append(re.sub(r"^module\s+\w+", f"module {master}", text, count=1))
        elif PHYSICAL_ONLY.match(master):
            cells.append(f"module {master};\nendmodule")
        else:
            missing.append(master)
    if missing:
        sys.exit(f"gate_cells: no model for {len(missing)} cells: {' '.join(missing)}")

    with open(args.output, "w") as output:
        output.write(f"// Cell models for {args.netlist}, written by scripts/gate_cells.py\n")
        output.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        for text in cells:
            output.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    print(f"gate_cells: {len(cells)} cell models, {len(primitives)} primitives in {args.output}")


if __name__ == "__main__":
    main()
