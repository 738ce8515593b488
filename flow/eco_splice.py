#!/usr/bin/env python3
"""Copy the wiring of the touched nets from the scratch routing into the patched DEF.

Every other line of the patched DEF stays as it is, so no other net's wires change.
"""

import argparse
import re
import sys


def net_entries(lines, start, end):
    """Entries of a NETS section by net name, each as its list of lines."""
    entries = {}
    index = start
    while index < end:
        line = lines[index]
        match = re.match(r"\s*-\s+(\S+)", line)
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return entries


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name}\s+\d+\s*;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None:
        sys.exit(f"eco_splice: no {name} section")
    return start + 1, end


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().splitlines()
    routed = open(args.routed).read().splitlines()
    names = [line.strip() for line in open(args.nets) if line.strip()]

    start, end = section(patched, "NETS")
    patched_entries = net_entries(patched, start, end)
    routed_start, routed_end = section(routed, "NETS")
    routed_entries = net_entries(routed, routed_start, routed_end)

    replacements = {}
    for name in names:
        escaped = re.sub(r"([\[\]])", r"\\\1", name)
        key = escaped if escaped in patched_entries else name
        if key not in patched_entries:
            sys.exit(f"eco_splice: net {name} is not in the patched DEF")
        if key not in routed_entries:
            sys.exit(f"eco_splice: net {name} was not routed")
        body = routed[routed_entries[key][0]:routed_entries[key][1]]
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", " ".join(body).split("+")[0]))
        if pins > 1 and not any("ROUTED" in line for line in body):
            sys.exit(f"eco_splice: net {name} of {pins} pins has no wires after routing")
        replacements[patched_entries[key][0]] = (patched_entries[key][1], body)

    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            stop, body = replacements[index]
            output.extend(body)
            index = stop
            continue
        output.append(patched[index])
        index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"eco_splice: {len(replacements)} nets spliced into {len(output)} lines")


if __name__ == "__main__":
    main()
