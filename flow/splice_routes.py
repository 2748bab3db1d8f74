#!/usr/bin/env python3
"""Splices the routed changed nets of a metal-only ECO into the patched DEF."""

import argparse
import sys


def net_entries(path):
    """{net: statement text} of the NETS section, and the file's lines"""
    with open(path) as design:
        lines = design.readlines()
    entries = {}
    spans = {}
    inside = False
    current = None
    start = 0
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text.startswith("END NETS"):
            inside = False
            continue
        if not inside:
            continue
        if current is None and text.startswith("- "):
            current = text.split()[1]
            start = index
        if current is not None and text.endswith(";"):
            entries[current] = "".join(lines[start:index + 1])
            spans[current] = (start, index + 1)
            current = None
    return lines, entries, spans


def connections(entry):
    """The ( cell pin ) pairs of a net statement, up to its routing"""
    head = entry.split("+ ROUTED")[0].split("+ USE")[0]
    words = head.replace("(", " ( ").replace(")", " ) ").split()
    pairs = []
    for index, word in enumerate(words):
        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
            pairs.append((words[index + 1], words[index + 2]))
    return sorted(pairs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--changed", required=True, help="list of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [name for name in open(args.changed).read().split() if name]
    lines, patched, spans = net_entries(args.patched)
    _, routed, _ = net_entries(args.routed)
    failures = []
    # The fixed nets are listed too, for their pins, but only the changed
    # nets may have regular wiring there
    missing = sorted(set(changed) - set(routed))
    if missing:
        failures.append(f"changed nets missing from the scratch DEF: {missing[:5]}")
    wired = sorted(name for name, entry in routed.items() if name not in changed and "+ ROUTED" in entry)
    if wired:
        failures.append(f"nets outside the change have regular wiring in the scratch DEF: {wired[:5]}")
    replacement = {}
    for name in changed:
        if name not in patched:
            failures.append(f"{name} is not in the patched DEF")
            continue
        if name not in routed:
            continue
        if connections(patched[name]) != connections(routed[name]):
            failures.append(f"{name} joins other pins in the two DEFs")
        if "+ ROUTED" not in routed[name] and len(connections(routed[name])) > 1:
            failures.append(f"{name} has no wiring")
        if "+ ROUTED" in patched[name]:
            failures.append(f"{name} still has wiring in the patched DEF")
        replacement[spans[name][0]] = (spans[name][1], routed[name])
    if failures:
        sys.exit("splice_routes: FAIL, " + "; ".join(failures[:10]))

    output = []
    index = 0
    while index < len(lines):
        if index in replacement:
            end, text = replacement[index]
            output.append(text)
            index = end
        else:
            output.append(lines[index])
            index += 1
    with open(args.out, "w") as out:
        out.writelines(output)
    print(f"splice_routes: {len(replacement)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
