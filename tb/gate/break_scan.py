#!/usr/bin/env python3
"""Writes broken copies of a chain record or netlist, for the negative tests of the scan shift check."""

import argparse
import re
import sys


def chain_place(text):
    chain, position = text.split(":")
    return int(chain), int(position)


def read_lines(path):
    with open(path) as source:
        return source.read().splitlines(keepends=True)


def find_record(lines, chain, position):
    """Index of a flop's line in the chain record."""
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 4 and words[0] == str(chain) and words[1] == str(position):
            return index
    sys.exit(f"break_scan: chain {chain} has no position {position}")


def break_chains(args):
    lines = read_lines(args.chains)

    # Two neighbours trade places in the record, so its order is wrong
    for chain, position in args.swap:
        first = find_record(lines, chain, position)
        second = find_record(lines, chain, position + 1)
        first_words = lines[first].split()
        second_words = lines[second].split()
        first_words[2], second_words[2] = second_words[2], first_words[2]
        lines[first] = " ".join(first_words) + "\n"
        lines[second] = " ".join(second_words) + "\n"

    # The chain's parity to scan_out is flipped
    for chain in args.invert:
        index = find_record(lines, chain, "end")
        words = lines[index].split()
        words[3] = str(int(words[3]) + 1)
        lines[index] = " ".join(words) + "\n"

    # A flop is left out of the record and the rest move up
    for chain, position in args.drop:
        del lines[find_record(lines, chain, position)]
        for index, line in enumerate(lines):
            words = line.split()
            if len(words) == 4 and words[0] == str(chain) and words[1].isdigit() and int(words[1]) > position:
                words[1] = str(int(words[1]) - 1)
                lines[index] = " ".join(words) + "\n"

    with open(args.output, "w") as output:
        output.writelines(lines)


def instance_span(text, instance):
    """Start and end of an instance's connection list in the netlist."""
    match = re.search(r"\s" + re.escape(instance) + r"\s+\(", text)
    if not match:
        sys.exit(f"break_scan: no instance {instance} in the netlist")
    return match.end(), text.index(");", match.end())


def pin_net(text, instance, pin):
    start, end = instance_span(text, instance)
    found = re.search(r"\." + pin + r"\(([^)]*)\)", text[start:end])
    if not found:
        sys.exit(f"break_scan: {instance} has no pin {pin}")
    return found.group(1)


def set_pin(text, instance, pin, net):
    start, end = instance_span(text, instance)
    body = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


def break_netlist(args):
    with open(args.netlist) as source:
        text = source.read()
    records = [line.split() for line in read_lines(args.chains)]

    def flop(chain, position):
        for words in records:
            if len(words) == 4 and words[0] == str(chain) and words[1] == str(position):
                return "\\" + words[2].replace("\\[", "[").replace("\\]", "]")
        sys.exit(f"break_scan: chain {chain} has no position {position}")

    # The next flop takes the scan input of this one, so the chain is one shorter
    for chain, position in args.bypass:
        skipped = flop(chain, position)
        following = flop(chain, position + 1)
        text = set_pin(text, following, "SI", pin_net(text, skipped, "SI"))

    # The scan_out gate no longer sees test_mode
    for chain in args.ungate:
        text = set_pin(text, f"scan_out_gate_{chain}", "A", "1'b1")

    with open(args.output, "w") as output:
        output.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kinds = parser.add_subparsers(dest="kind", required=True)

    chains = kinds.add_parser("chains", help="broken chain record")
    chains.add_argument("chains")
    chains.add_argument("output")
    chains.add_argument("--swap", type=chain_place, action="append", default=[], metavar="CHAIN:POSITION")
    chains.add_argument("--invert", type=int, action="append", default=[], metavar="CHAIN")
    chains.add_argument("--drop", type=chain_place, action="append", default=[], metavar="CHAIN:POSITION")

    netlist = kinds.add_parser("netlist", help="broken netlist")
    netlist.add_argument("netlist")
    netlist.add_argument("chains")
    netlist.add_argument("output")
    netlist.add_argument("--bypass", type=chain_place, action="append", default=[], metavar="CHAIN:POSITION")
    netlist.add_argument("--ungate", type=int, action="append", default=[], metavar="CHAIN")

    args = parser.parse_args()
    if args.kind == "chains":
        break_chains(args)
    else:
        break_netlist(args)


if __name__ == "__main__":
    main()
