#!/usr/bin/env python3
"""Write the logic of a metal-only release as a netlist: the base's netlist with the patch applied.

The patch's gates take the names of the spares that carry them, with the cluster's tie cell for the inputs
left tied, and each moved revision bit is driven by the other cell of its pair. A later metal-only change
compares its new netlist with this one, whose names are those of the layout.
"""

import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"eco_netlist: {message}")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def set_pin(text, instance, pin, net):
    """The netlist with one pin of one instance moved to net."""
    pattern = re.compile(r"(\n\s*\S+\s+" + re.escape(verilog_name(instance)) + r"\s*\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    if not match:
        fail(f"no instance {instance}")
    replacement = f".{pin}({verilog_name(net)})"
    body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda _: replacement, match.group(2))
    if count != 1:
        fail(f"{instance} has {count} pins {pin}")
    return text[:match.start(2)] + body + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the base release's logic")
    parser.add_argument("--patch", required=True, help="the patch, as flow/eco_metal.py wrote it")
    parser.add_argument("--spares", required=True, help="the spares used, as the patch stage listed them")
    parser.add_argument("--tie", required=True, help="master of the spares' tie cells")
    parser.add_argument("--prefix", default="eco_", help="prefix of the patch's own names")
    parser.add_argument("--registers", help="cells of added registers, as the patch stage listed them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.base).read()
    patch = json.load(open(args.patch))
    spares = {}
    for line in open(args.spares):
        words = line.split()
        if words:
            spares[words[3]] = (words[0], words[1], words[2])

    wires = []
    cells = []
    ties = set()
    for point in patch["points"]:
        driver, pin = point["driver"]
        text = set_pin(text, driver, pin, point["kept"])
        wires.append(point["kept"])
        for cell in point["cells"]:
            if cell["name"] not in spares:
                fail(f"patch gate {cell['name']} is on no spare")
            spare, master, cluster = spares[cell["name"]]
            if master != cell["master"]:
                fail(f"{cell['name']} is a {cell['master']}, its spare {spare} a {master}")
            connections = []
            for cell_pin, net in sorted(cell["pins"].items()):
                if net == args.prefix + "tied":
                    net = f"{cluster}_tied"
                    ties.add(cluster)
                elif net not in (point["net"], point["kept"]) and net not in point["drivers"]:
                    wires.append(net)
                connections.append(f".{cell_pin}({verilog_name(net)})")
            cells.append(f"  {master} {verilog_name(spare)} ({', '.join(connections)});")
    # Added registers, their D logic and repeaters, as the patch stage placed them. The netlist is the
    # logic before scan, so the flop's scan pins stay tied here as in the base's netlist.
    if args.registers:
        for line in open(args.registers):
            words = line.split()
            if not words:
                continue
            spare, master, cluster = words[:3]
            connections = []
            for pair in words[3:]:
                pin, net = pair.split("=", 1)
                if net == args.prefix + "tied":
                    net = f"{cluster}_tied"
                    ties.add(cluster)
                elif net.startswith("port:"):
                    net = net[5:]
                elif net.startswith("pin:"):
                    instance, instance_pin = net[4:].rsplit("/", 1)
                    found = re.search(r"\n\s*\S+\s+" + re.escape(verilog_name(instance)) + r"\s*\((.*?)\);", text, re.S)
                    driven = found and re.search(r"\." + instance_pin + r"\(\s*([^()]*?)\s*\)", found.group(1))
                    if not driven:
                        fail(f"no pin {instance_pin} of {instance} for the clock of {spare}")
                    net = driven.group(1).lstrip("\\").strip()
                elif net.startswith(args.prefix):
                    wires.append(net)
                connections.append(f".{pin}({verilog_name(net)})")
            cells.append(f"  {master} {verilog_name(spare)} ({', '.join(connections)});")

    for cluster in sorted(ties):
        wires.append(f"{cluster}_tied")
        cells.append(f"  {args.tie} {cluster}_tie (.L({cluster}_tied));")

    for move in patch["revision"]:
        (from_instance, from_pin), (to_instance, to_pin) = move["from"], move["to"]
        open_net = re.search(r"\n\s*\S+\s+" + re.escape(verilog_name(to_instance)) + r"\s*\(\s*\." + to_pin
                             + r"\(\s*([^()]*?)\s*\)", text)
        if not open_net:
            fail(f"no pin {to_pin} of {to_instance}")
        text = set_pin(text, to_instance, to_pin, move["net"])
        text = set_pin(text, from_instance, from_pin, open_net.group(1).lstrip("\\").strip())

    declarations = "".join(f"  wire {verilog_name(net)};\n" for net in sorted(set(wires)))
    body = "".join(line + "\n" for line in cells)
    position = text.rindex("endmodule")
    text = text[:position] + body + text[position:]
    first_wire = re.search(r"\n  wire ", text)
    if not first_wire:
        fail("no wire declarations in the base netlist")
    text = text[:first_wire.start() + 1] + declarations + text[first_wire.start() + 1:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco_netlist: {len(cells)} cells and {len(set(wires))} nets added to the base's logic")


if __name__ == "__main__":
    main()
