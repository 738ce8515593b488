"""Registers that a metal-only change adds: each goes onto a spare flop, and its D logic onto spare gates.

The new register keeps its name in the comparison, so that its output is the same source in both netlists.
Its D input is rebuilt from old nets: the new netlist's cone down to nets that equal old ones gives the
function, which is split into pieces of at most three inputs, leaves that lie close together first, so that
each piece can stand on a spare near its inputs. Each piece is then mapped onto the spares' functions.
"""

import itertools
import re

import eco_metal as metal


# Liberty state functions
def flop_function(paths, master):
    """The next state of a flop's inverted output (IQN) and its output pin, or None for another kind."""
    for path in paths:
        text = metal.base.read_text(path)
        start = text.find(f"cell ({master})")
        if start < 0:
            continue
        end = text.find("\n  cell (", start + 10)
        block = text[start:end if end > 0 else len(text)]
        state = re.search(r"\bff\s*\(\s*IQN\s*,\s*IQNN\s*\)\s*\{[^}]*next_state\s*:\s*\"([^\"]+)\"", block, re.S)
        outputs = re.findall(r"pin\s*\(\s*(\w+)\s*\)\s*\{\s*direction\s*:\s*output\s*;[^}]*?function\s*:\s*\"IQN\"",
                             block, re.S)
        clock = re.search(r"clocked_on\s*:\s*\"(\w+)\"", block)
        if state and len(outputs) == 1 and clock:
            return state.group(1), outputs[0], clock.group(1)
        return None
    metal.fail(f"{master} is in no Liberty file")


def same_capture(new_state, spare_state):
    """Whether the spare flop, with scan enable low, takes D as the new register does."""
    new_tree = metal.parse_function(new_state)
    spare_tree = metal.parse_function(spare_state)
    for d in (False, True):
        for si in (False, True):
            if metal.evaluate(new_tree, {"D": d}) != metal.evaluate(spare_tree, {"D": d, "SE": False, "SI": si}):
                return False
    return True


# Positions of the base layout's cells and pins, in um
def read_positions(path):
    text = metal.base.read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        metal.fail(f"{path} has no UNITS")
    scale = float(units.group(1))
    positions = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        words = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if len(words) > 2 and words[0] == "-" and place:
            name = words[1].replace("\\", "")
            positions[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        words = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if len(words) > 1 and words[0] == "-" and place:
            positions["port:" + words[1].replace("\\", "")] = (int(place.group(1)) / scale,
                                                               int(place.group(2)) / scale)
    return positions


def net_position(design, net, positions):
    if net in design.driver:
        name = design.driver[net][0]
    else:
        name = "port:" + net
    if name not in positions:
        metal.fail(f"the driver of {net} ({name}) has no place in the base layout")
    return positions[name]


def spread(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def drop_idle_spares(design):
    """Leave out spare cells whose every input is on a tie cell and whose outputs nothing reads, and tie cells
    that then drive nothing. Returns how many cells were left out."""
    ties = {name for name, cell in design.cells.items()
            if not cell["inputs"] and not cell["state"] and design.revision.isdisjoint(cell["pins"].values())}
    tie_nets = {net for name in ties for net in design.cells[name]["pins"].values()}
    idle = []
    for name, cell in design.cells.items():
        if name in ties or not cell["inputs"]:
            continue
        outputs = [net for pin, net in cell["pins"].items() if pin not in cell["inputs"]]
        if all(cell["pins"][pin] in tie_nets for pin in cell["inputs"]) and not any(
                design.readers.get(net) for net in outputs):
            idle.append(name)
    for name in idle:
        cell = design.cells.pop(name)
        for pin, net in cell["pins"].items():
            if design.driver.get(net) == (name, pin):
                del design.driver[net]
            if net in design.readers:
                design.readers[net] = [entry for entry in design.readers[net] if entry[0] != name]
    unused = [name for name in ties if not any(design.readers.get(net) for net in design.cells[name]["pins"].values())]
    for name in unused:
        cell = design.cells.pop(name)
        for pin, net in cell["pins"].items():
            design.driver.pop(net, None)
    return len(idle) + len(unused)


# Added registers
def added_registers(old, new, liberty, spare_flop):
    old_state = {n for n, c in old.cells.items() if c["state"]}
    new_state = {n for n, c in new.cells.items() if c["state"]}
    removed = sorted(old_state - new_state)
    if removed:
        metal.fail(f"registers or macros removed ({removed[:5]}): a metal-only change removes none")
    spare = flop_function(liberty, spare_flop)
    if spare is None:
        metal.fail(f"the spare flop {spare_flop} has no IQN state")
    registers = []
    for index, name in enumerate(sorted(new_state - old_state)):
        cell = new.cells[name]
        kind = flop_function(liberty, cell["master"])
        if kind is None or not same_capture(kind[0], spare[0]):
            metal.fail(f"added {name} ({cell['master']}) is not a flop that {spare_flop} can stand in for")
        state, output, clock_pin = kind
        if set(cell["inputs"]) != {"D", clock_pin}:
            metal.fail(f"added {name} has inputs {cell['inputs']}, expected D and {clock_pin}")
        registers.append({"name": name, "master": cell["master"], "index": index, "output": output,
                          "clock_pin": clock_pin, "new_d": cell["pins"]["D"], "new_q": cell["pins"].get(output),
                          "clock": clock_source(new, cell["pins"][clock_pin], old)})
    return registers


def clock_source(new, net, old):
    """The clock that drives a new register: a port, or the output of a clock gate that the old netlist has."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in new.driver:
            if net in new.netlist.inputs:
                return {"port": net}
            metal.fail(f"clock net {net} has no driver")
        name, pin = new.driver[net]
        cell = new.cells[name]
        if cell["state"]:
            if name not in old.cells or old.cells[name]["master"] != cell["master"]:
                metal.fail(f"the clock gate {name} of an added register is not in the old netlist")
            return {"gate": name, "pin": pin}
        function = new.functions.get(cell["master"], {}).get(pin)
        if function != "A" or len(cell["inputs"]) != 1:
            metal.fail(f"the clock of an added register passes {cell['master']} {name}, which is no buffer")
        net = cell["pins"][cell["inputs"][0]]
    metal.fail(f"the clock of an added register loops at {net}")


def augment(old, registers, prefix):
    """The old netlist with each added register as a cell of the same name, its output on a net of the
    patch's own and its D input open, so that both netlists have the same sources."""
    for register in registers:
        stem = f"{prefix}r{register['index']}"
        register["q_net"] = f"{stem}_{register['output'].lower()}"
        register["d_net"] = f"{stem}_d"
        old.cells[register["name"]] = {"master": register["master"], "state": True, "inputs": ["D"],
                                       "pins": {"D": register["d_net"], register["output"]: register["q_net"]}}
        old.driver[register["q_net"]] = (register["name"], register["output"])


# The D function over old nets
def d_cone(new, mapping, net, placed):
    """New gates from net down to new nets that equal old ones, inputs first, and the leaves. A leaf must be
    an old net that the layout still has (placed tells), since repair can remove or rebuild synthesis's gates."""
    gates = []
    leaves = []
    done = set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in done:
            continue
        if current in mapping and placed(mapping[current]):
            done.add(current)
            leaves.append(current)
            continue
        if new.source(current) is not None:
            metal.fail(f"{current} in an added register's D logic is a source without an old equal")
        if expanded:
            done.add(current)
            gates.append(current)
            continue
        stack.append((current, True))
        _, cell, _, _ = new.gate(current)
        for pin in cell["inputs"]:
            stack.append((cell["pins"][pin], False))
    return gates, leaves


def truth_table(new, gates, leaves, mapping, net):
    """The table of net over the distinct old nets of the leaves, input i being bit i of the row."""
    variables = sorted({mapping[leaf] for leaf in leaves})
    if len(variables) > 10:
        metal.fail(f"an added register's D logic reads {len(variables)} old nets; at most 10 are handled")
    table = 0
    trees = {}
    for row in range(1 << len(variables)):
        values = {leaf: bool(row >> variables.index(mapping[leaf]) & 1) for leaf in leaves}
        for gate in gates:
            _, cell, _, text = new.gate(gate)
            if text not in trees:
                trees[text] = metal.parse_function(text)
            values[gate] = metal.evaluate(trees[text], {p: values[cell["pins"][p]] for p in cell["inputs"]})
        if values[net]:
            table |= 1 << row
    return variables, table


def restrict(table, count, assignment):
    """The table over the variables not in assignment (a dict of index to value), in their order."""
    free = [i for i in range(count) if i not in assignment]
    result = 0
    for row in range(1 << len(free)):
        full = sum(int(assignment[i]) << i for i in assignment)
        for position, index in enumerate(free):
            full |= (row >> position & 1) << index
        if table >> full & 1:
            result |= 1 << row
    return result


def decompose(table, count, bound):
    """f(X) as G(g(B), Y) for the bound set B, or None: g's table over B, G's over Y then g."""
    free = [i for i in range(count) if i not in bound]
    columns = []
    classes = []
    for row in range(1 << len(bound)):
        column = restrict(table, count, {index: bool(row >> position & 1) for position, index in enumerate(bound)})
        if column not in columns:
            if len(columns) == 2:
                return None
            columns.append(column)
        classes.append(columns.index(column))
    if len(columns) < 2:
        return None
    g = sum(1 << row for row, value in enumerate(classes) if value)
    # G over the free variables and then g: g low gives the first column, high the second
    size = len(free)
    big = columns[0] | columns[1] << (1 << size)
    return g, big


def split(table, variables, places, reach):
    """Pieces of at most three inputs, each (output, inputs, table), the last one giving the function.
    Variables are names, each with a place; a piece's output is a new name placed at its inputs' centre."""
    pieces = []
    counter = itertools.count()

    def place_of(names):
        points = [places[n] for n in names]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def walk(table, variables):
        count = len(variables)
        if count <= 3 and spread([places[v] for v in variables]) <= reach:
            return table, variables
        options = []
        for size in (3, 2):
            if size >= count:
                continue
            for bound in itertools.combinations(range(count), size):
                found = decompose(table, count, list(bound))
                if found:
                    options.append((spread([places[variables[i]] for i in bound]), -size, bound, found))
        if not options:
            if count <= 3:
                return table, variables
            metal.fail(f"an added register's D function of {count} inputs has no simple decomposition")
        options.sort(key=lambda option: option[:3])
        _, _, bound, (g, rest) = options[0]
        name = f"g{next(counter)}"
        inputs = [variables[i] for i in bound]
        places[name] = place_of(inputs)
        pieces.append((name, inputs, g))
        remaining = [variables[i] for i in range(count) if i not in bound] + [name]
        return walk(rest, remaining)

    table, variables = walk(table, variables)
    pieces.append(("d", variables, table))
    return pieces


def complement_of(old, net):
    """An old net that is structurally the complement of net: its inverter's input or output."""
    if net in old.driver:
        name, pin = old.driver[net]
        cell = old.cells[name]
        if not cell["state"] and old.functions.get(cell["master"], {}).get(pin) == "!A":
            return cell["pins"]["A"]
    for name, pin in old.readers.get(net, []):
        cell = old.cells[name]
        if cell["state"]:
            continue
        outputs = [p for p in cell["pins"] if p not in cell["inputs"]]
        if len(outputs) == 1 and old.functions.get(cell["master"], {}).get(outputs[0]) == "!A":
            return cell["pins"][outputs[0]]
    return None


def invert_input(table, count, index):
    result = 0
    for row in range(1 << count):
        if table >> (row ^ (1 << index)) & 1:
            result |= 1 << row
    return result


def map_pieces(pieces, old, gates, prefix, stem, q_nets):
    """Spare gates for every piece, with both polarities of each piece's output tried and the cheaper kept.
    Returns the cells and the old nets that they read."""
    polarity = {}
    nets = {}
    cells = []
    counter = itertools.count()
    for name, inputs, table in pieces:
        count = len(inputs)
        tables = metal.input_tables(count)
        full = (1 << (1 << count)) - 1
        # an input that is an inverted piece output flips its column
        for position, item in enumerate(inputs):
            if polarity.get(item):
                table = invert_input(table, count, position)
        signals = {"low": 0}
        names = {"low": f"{prefix}tied"}
        for position, item in enumerate(inputs):
            signals[f"s{position}"] = tables[position]
            names[f"s{position}"] = nets.get(item, item)
            if item not in nets:
                other = complement_of(old, item)
                if other is not None and other not in q_nets:
                    signals[f"c{position}"] = ~tables[position] & full
                    names[f"c{position}"] = other
        best = None
        for inverted in ((False,) if name == "d" else (False, True)):
            target = ~table & full if inverted else table
            circuit = synthesize_rows(target, signals, gates, 1 << count)
            if circuit is not None and (best is None or circuit[0] < best[0][0]):
                best = (circuit, inverted)
        if best is None:
            metal.fail(f"piece {name} of an added register's D logic maps onto no spare circuit of four gates")
        circuit, inverted = best
        polarity[name] = inverted
        output = f"{stem}_d" if name == "d" else f"{stem}_n{next(counter)}"
        nets[name] = output
        cells.extend(metal.circuit_cells(circuit, names, f"{stem}_g{len(cells)}_", output))
    return cells


def synthesize_rows(target, signals, gates, rows, max_cost=4):
    """The cheapest tree of spare gates over the signals (tables over rows), as metal.synthesize gives it.
    Circuits are built by cost, each gate's inputs drawn from circuits whose costs add up to one less."""
    mask = (1 << rows) - 1
    by_cost = {0: {}}
    found = {}
    for name, table in signals.items():
        table &= mask
        if table not in found:
            found[table] = (0, ("signal", name))
            by_cost[0][table] = found[table]
    if target in found:
        return None
    compiled = []
    for master, pin, inputs, tree in gates:
        compiled.append((master, pin, inputs, metal.truth_table(tree, inputs)))
    for cost in range(1, max_cost + 1):
        by_cost[cost] = {}
        for master, pin, inputs, gate_rows in compiled:
            width = len(inputs)
            for split in costs_summing(cost - 1, width):
                pools = [list(by_cost[c].items()) for c in split]
                if any(not pool for pool in pools):
                    continue
                for combination in itertools.product(*pools):
                    tables = [table for table, _ in combination]
                    table = 0
                    for row in range(rows):
                        index = 0
                        for position, column in enumerate(tables):
                            index |= (column >> row & 1) << position
                        if gate_rows[index]:
                            table |= 1 << row
                    if table in found:
                        continue
                    entry = (cost, ("gate", master, pin, inputs, [e[1] for _, e in combination]))
                    found[table] = entry
                    by_cost[cost][table] = entry
                    if table == target:
                        return entry
    return None


def costs_summing(total, count):
    """Every way to give count inputs costs that add up to total."""
    if count == 1:
        yield (total,)
        return
    for first in range(total + 1):
        for rest in costs_summing(total - first, count - 1):
            yield (first,) + rest


def d_logic(register, old, new, mapping, positions, gates, prefix, reach, log):
    """Spare cells that give the added register's D from old nets, and the old nets that they read."""
    def placed(net):
        if net == register["q_net"] or net in old.netlist.inputs:
            return True
        return net in old.driver and old.driver[net][0] in positions

    gates_new, leaves = d_cone(new, mapping, register["new_d"], placed)
    variables, table = truth_table(new, gates_new, leaves, mapping, register["new_d"])
    places = {}
    for net in variables:
        if net == register["q_net"]:
            places[net] = None
        else:
            places[net] = net_position(old, net, positions)
    # The register's own output is placed with the rest of its D logic
    known = [p for p in places.values() if p is not None]
    centre = (sum(p[0] for p in known) / len(known), sum(p[1] for p in known) / len(known)) if known else (0, 0)
    for net in places:
        if places[net] is None:
            places[net] = centre
    pieces = split(table, list(variables), places, reach)
    stem = f"{prefix}r{register['index']}"
    cells = map_pieces(pieces, old, gates, prefix, stem, {register["q_net"]})
    log(f"register {register['name']}: D reads {len(variables)} old nets through {len(gates_new)} new gates, "
        f"{len(pieces)} pieces on {len(cells)} spare gates")
    return cells


class Extended:
    """The old netlist with the cells of added registers' D logic, for the proofs."""

    def __init__(self, old, cells, tie_net, tie_master):
        self.netlist = old.netlist
        self.functions = old.functions
        self.revision = old.revision
        self.cells = dict(old.cells)
        self.driver = dict(old.driver)
        for name, master, connections in cells:
            inputs = []
            for pin, net in connections.items():
                if pin in self.functions.get(master, {}):
                    self.driver[net] = (name, pin)
                else:
                    inputs.append(pin)
            self.cells[name] = {"master": master, "pins": dict(connections), "inputs": sorted(inputs),
                                "state": False}
        self.cells[tie_net + "_cell"] = {"master": tie_master, "pins": {"L": tie_net}, "inputs": [], "state": False}
        self.driver[tie_net] = (tie_net + "_cell", "L")
        self.readers = {}
        for name, cell in self.cells.items():
            for pin in cell["inputs"]:
                self.readers.setdefault(cell["pins"][pin], []).append((name, pin))

    def source(self, net):
        return metal.Design.source(self, net)

    def gate(self, net):
        return metal.Design.gate(self, net)

    def order(self, nets):
        return metal.Design.order(self, nets)

    def strash(self):
        return metal.Design.strash(self)
