#!/usr/bin/env python3
"""Patch report of an ECO: the cells and nets of the final DEF that differ from the start DEF."""

import argparse
import hashlib
import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"eco_report: {path} has no COMPONENTS")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[words[1]] = (words[2], place.groups() if place else None)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"eco_report: {path} has no NETS")
    for entry in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        name = entry.split(None, 1)[0]
        pins = sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split("+", 1)[0]))
        routing = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
        nets[name] = (tuple(pins), hashlib.sha1(routing.encode()).hexdigest(), wire_length(routing))
    return components, nets


def wire_length(routing):
    """Length of a net's wiring in DEF units: the segments between points of each path, vias aside."""
    total = 0
    for path in re.split(r"\b(?:ROUTED|NEW)\b", routing):
        previous = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                total += abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--frozen", help="the sign-off configuration's [frozen] table for this patch")
    parser.add_argument("--base", default="the base release", help="the start's name in the table's reason")
    parser.add_argument("--spares", help="spares that a metal-only patch used, as its stage listed them")
    parser.add_argument("--cut", help="gates that a metal-only patch cut")
    parser.add_argument("--registers", help="registers that a metal-only patch added, as its stage listed them")
    parser.add_argument("--relays", help="repeaters of a metal-only patch, as its stage listed them")
    parser.add_argument("--hold", help="hold repairs of a metal-only patch, as its stage listed them")
    parser.add_argument("--units", type=int, default=1000, help="DEF units per um")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)

    def is_fill(master):
        return master.startswith("FILLER")

    added = sorted(n for n in final_cells.keys() - start_cells.keys() if not is_fill(final_cells[n][0]))
    removed = sorted(n for n in start_cells.keys() - final_cells.keys() if not is_fill(start_cells[n][0]))
    # A spare flop that took an added register's name is the same cell in the same place
    renamed = []
    if args.registers:
        for line in open(args.registers):
            words = line.split()
            if len(words) > 1 and words[0] in added and words[1] in removed \
                    and final_cells[words[0]] == start_cells[words[1]]:
                renamed.append((words[1], words[0]))
                added.remove(words[0])
                removed.remove(words[1])
    common = start_cells.keys() & final_cells.keys()
    resized = sorted(n for n in common if start_cells[n][0] != final_cells[n][0] and not is_fill(start_cells[n][0]))
    moved = sorted(n for n in common if start_cells[n][1] != final_cells[n][1] and not is_fill(start_cells[n][0]))
    fill_changed = sum(1 for n in common if is_fill(start_cells[n][0]) and start_cells[n] != final_cells[n])
    fill_added = sum(1 for n in final_cells.keys() - start_cells.keys() if is_fill(final_cells[n][0]))
    fill_removed = sum(1 for n in start_cells.keys() - final_cells.keys() if is_fill(start_cells[n][0]))
    new_nets = sorted(final_nets.keys() - start_nets.keys())
    gone_nets = sorted(start_nets.keys() - final_nets.keys())
    rewired = sorted(n for n in start_nets.keys() & final_nets.keys() if start_nets[n][0] != final_nets[n][0])
    rerouted = sorted(n for n in start_nets.keys() & final_nets.keys() if start_nets[n][1] != final_nets[n][1])

    lines = [
        f"cells_added {len(added)}",
        f"cells_removed {len(removed)}",
        f"cells_resized {len(resized)}",
        f"cells_moved {len(moved)}",
        f"cells_renamed {len(renamed)}",
        f"fill_added {fill_added}",
        f"fill_removed {fill_removed}",
        f"fill_changed {fill_changed}",
        f"nets_added {len(new_nets)}",
        f"nets_removed {len(gone_nets)}",
        f"nets_rewired {len(rewired)}",
        f"nets_rerouted {len(rerouted)}",
        "",
    ]
    for title, names, table in (("added", added, final_cells), ("removed", removed, start_cells)):
        lines += [f"{title} {name} {table[name][0]}" for name in names]
    lines += [f"resized {name} {start_cells[name][0]} {final_cells[name][0]}" for name in resized]
    lines += [f"moved {name} {final_cells[name][0]}" for name in moved]
    lines += [f"renamed {old} {new} {final_cells[new][0]}" for old, new in renamed]
    lines += [f"net_added {name}" for name in new_nets]
    lines += [f"net_removed {name}" for name in gone_nets]
    lines += [f"net_rewired {name}" for name in rewired]
    lines += [f"net_rerouted {name}" for name in rerouted]
    # Metal-only patch: spares used, gates cut, wire of each rerouted net, and the cells with and without spares
    if args.spares is not None:
        used = [line.split() for line in open(args.spares) if line.strip()]
        cut = [line.split() for line in open(args.cut) if line.strip()] if args.cut else []
        touched = sorted(set(rerouted) | set(new_nets))

        def logic(name, master):
            return not master.startswith(("FILLER", "TAPCELL", "fakeram", "DECAP"))

        cells = sum(1 for name, (master, _) in final_cells.items() if logic(name, master))
        # A spare is free while its output is open, whichever change used it
        driving = {instance for pins, _, _ in final_nets.values() for instance, pin in pins if pin in ("Y", "QN")}
        free = sum(1 for name, (master, _) in final_cells.items()
                   if name.startswith("spare_") and (name.endswith("_tie") or name not in driving))
        before = sum(final_nets[n][2] for n in touched) - sum(start_nets[n][2] for n in touched if n in start_nets)
        summary = [
            f"spares_used {len(used)}",
            f"gates_cut {len(cut)}",
            f"wire_added_um {before / args.units:.2f}",
            f"cells_with_spares {cells}",
            f"cells_without_spares {cells - free}",
            "",
        ]
        summary += [f"spare {row[0]} {row[1]} cluster {row[2]} gate {row[3]} {row[5]} um to its farthest pin"
                    for row in used]
        summary += [f"cut {' '.join(row)}" for row in cut]
        # Added registers: the spare flop, its clock leaf and its place in a scan chain
        registers = [line.split() for line in open(args.registers) if line.strip()] if args.registers else []
        for row in registers:
            name, spare, cluster, distance, leaf, sinks_before, sinks_after, leaf_distance = row[:8]
            chain, position, length, before_flop, after_flop, enable, enable_distance = row[8:15]
            summary.append(f"register {name} on spare flop {spare} of cluster {cluster}, {distance} um from the "
                           "median of the pins that it meets")
            summary.append(f"register {name} clock on {leaf} ({leaf_distance} um), {sinks_before} sinks before and "
                           f"{sinks_after} after")
            if chain == "none":
                summary.append(f"register {name} joins no scan chain")
            else:
                summary.append(f"register {name} in scan chain {chain} at position {position} of {length}, between "
                               f"{before_flop} and {after_flop}, scan enable on {enable} ({enable_distance} um)")
        relays = [line.split() for line in open(args.relays) if line.strip()] if args.relays else []
        summary += [f"repeater {row[0]} and {row[1]} from {row[2]} to {row[3]}" for row in relays]
        holds = [line.split() for line in open(args.hold) if line.strip()] if args.hold else []
        summary += [f"hold {row[0]} {row[1]} ps, {row[2]} ps behind a pair of spare inverters on {row[3]} "
                    "(estimated wires)" for row in holds]
        summary.insert(3, f"hold_pairs {len(holds)}")
        summary.insert(2, f"registers_added {len(registers)}")
        for name in touched:
            old = start_nets[name][2] / args.units if name in start_nets else 0.0
            summary.append(f"route {name} {old:.2f} um before, {final_nets[name][2] / args.units:.2f} um after")
        lines = lines[:12] + summary + lines[13:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Removed gates are the patch's by design. Fill is not held by sign-off, so it needs no entry.
    if args.frozen:
        names = removed
        table = [
            "# Generated by flow/eco_report.py from the start and the ECO's DEF, by make eco-frozen. Do not edit.",
            "[frozen]",
            f'start = "{args.start}"',
            'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
            'layers = ["V7", "M8", "V8", "M9"]',
            "except = [",
        ]
        table += [f'  "{name}",' for name in names]
        table += [
            "]",
            f'reason = "the start is the routed database of {args.base}. The ECO removes the gates of the changed cones '
            'that nothing reads any more. '
            'Logic and netlist change by design, and M1 to M7 with the vias between them carry the patch\'s wires, so those are '
            'not kept. V7 to M9 carry only the power grid."',
        ]
        with open(args.frozen, "w") as handle:
            handle.write("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
