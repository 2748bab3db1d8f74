#!/usr/bin/env python3
"""Reads the scan chain record of a dwb netlist and writes the shift testbench's chain table."""

import argparse
import fnmatch
import re
import sys

# Sequential cells of the kit: scan and plain flops, latches
FLOP_INSTANCE = re.compile(r"^\s*((?:SDF|DFF|DHL|DLL)\w*)\s+(\\\S+|\w+)\s*\(", re.M)


def fail(message):
    sys.exit(f"scan_patterns: {message}")


def read_chains(path):
    """Per chain: the flops as (name, inversions) in shift order, and the inversions to scan_out."""
    flops = {}
    ends = {}
    with open(path) as record:
        for number, line in enumerate(record, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or not words[0].isdigit() or not words[3].isdigit():
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            chain = int(words[0])
            inversions = int(words[3])
            if chain in ends:
                fail(f"{path}:{number}: chain {chain} goes on after its end line")
            if words[1] == "end":
                if words[2] != f"scan_out[{chain}]":
                    fail(f"{path}:{number}: chain {chain} ends on {words[2]}")
                ends[chain] = inversions
                continue
            chain_flops = flops.setdefault(chain, [])
            if not words[1].isdigit() or int(words[1]) != len(chain_flops):
                fail(f"{path}:{number}: chain {chain} position {words[1]}, expected {len(chain_flops)}")
            name = words[2].replace("\\[", "[").replace("\\]", "]")
            chain_flops.append((name, inversions))

    if not flops:
        fail(f"{path}: no chains")
    count = max(flops) + 1
    for chain in range(count):
        if chain not in flops or chain not in ends:
            fail(f"{path}: chain {chain} is missing or has no end line")
    return [flops[c] for c in range(count)], [ends[c] for c in range(count)]


def netlist_flops(path):
    with open(path) as source:
        text = source.read()
    return {m.group(2).lstrip("\\"): m.group(1) for m in FLOP_INSTANCE.finditer(text)}


def check_coverage(chains, netlist, off_chain):
    """Every flop of the netlist stands on exactly one chain, except the ones
    named off the chains (spare flops), which stand on none."""
    seen = {}
    problems = []
    for chain, flops in enumerate(chains):
        for position, (name, _) in enumerate(flops):
            if name in seen:
                problems.append(f"{name} is on chain {seen[name][0]} and chain {chain}")
            seen[name] = (chain, position)
            if name not in netlist:
                problems.append(f"chain {chain} position {position}: {name} is not a flop of the netlist")
    left_off = 0
    for name, master in sorted(netlist.items()):
        spare = any(fnmatch.fnmatchcase(name, pattern) for pattern in off_chain)
        if spare and name in seen:
            problems.append(f"{master} {name} is named off the chains but stands on chain {seen[name][0]}")
        elif spare:
            left_off += 1
        elif name not in seen:
            problems.append(f"{master} {name} is not on any chain")
    if off_chain:
        print(f"scan_patterns: {left_off} flops off the chains as named ({' '.join(off_chain)})")
    for problem in problems[:20]:
        print(f"scan_patterns: {problem}", file=sys.stderr)
    if problems:
        fail(f"{len(problems)} differences between the chain record and the netlist")


def write_table(path, source, chains, ends):
    lengths = ", ".join(str(len(flops)) for flops in chains)
    inverted = ", ".join(f"1'b{inversions % 2}" for inversions in ends)
    with open(path, "w") as table:
        table.write(f"// Scan chains of {source}, written by scripts/scan_patterns.py\n\n")
        table.write(f"localparam int SCAN_CHAINS = {len(chains)};\n")
        table.write(f"localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        table.write(f"localparam bit CHAIN_INVERTED [SCAN_CHAINS] = '{{{inverted}}};\n\n")

        # One call per flop: chain, position, inversions from scan_in, QN
        table.write("task automatic check_flops(input int shift);\n")
        for chain, flops in enumerate(chains):
            for position, (name, inversions) in enumerate(flops):
                table.write(f"  check_flop(shift, {chain}, {position}, 1'b{inversions % 2}, "
                            f"u_dwb.\\{name} .QN, \"{name}\");\n")
        table.write("endtask\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain record: chain position flop inversions")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True, help="SystemVerilog include")
    parser.add_argument("--off-chain", action="append", default=[], metavar="PATTERN",
                        help="flops that stand on no chain, such as spare flops")
    args = parser.parse_args()

    chains, ends = read_chains(args.chains)
    check_coverage(chains, netlist_flops(args.netlist), args.off_chain)
    write_table(args.output, args.chains, chains, ends)
    lengths = " ".join(str(len(flops)) for flops in chains)
    print(f"scan_patterns: {len(chains)} chains, {sum(len(f) for f in chains)} flops, lengths {lengths}")


if __name__ == "__main__":
    main()
