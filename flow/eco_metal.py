#!/usr/bin/env python3
"""Find a metal-only patch between two synthesized netlists of the same design.

The old netlist is the base release's, the new one that of the changed RTL. Registers, ports and the
revision nets (the outputs of the revision cells, held by name) are the sources of both. Nets of equal
structure are equal. Every other endpoint is compared on random patterns and, where those agree, proved
equal or given a counterexample by an SMT solver, whose counterexamples join the patterns.

A changed endpoint is then mended at the old net closest to the change: the old net is found whose
replacement by a new net makes every endpoint of the old netlist equal to the new one, so that the old
logic downstream stays and is only fed from the patch. The new net's cone, down to old nets that are
proved equal, is the patch, which is then mapped onto the spare cells' functions.
"""

import argparse
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_compare as base  # noqa: E402
import eco_metal_register as register_logic  # noqa: E402

WORDS = 256


def fail(message):
    sys.exit(f"eco_metal: {message}")


# Liberty functions as trees
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [term()]
        while peek() == "+":
            take()
            terms.append(term())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def term():
        factors = [factor()]
        while peek() == "*":
            take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = expression()
            if take() != ")":
                fail(f"unbalanced function {text!r}")
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.fullmatch(r"[A-Za-z_]\w*", token):
            fail(f"can't read function {text!r}")
        return ("var", token)

    tree = expression()
    if position != len(tokens):
        fail(f"can't read function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1], tree[1] == "VDD")
    if kind == "const":
        return bool(tree[1])
    if kind == "not":
        return not evaluate(tree[1], values)
    if kind == "and":
        return all(evaluate(part, values) for part in tree[1])
    return any(evaluate(part, values) for part in tree[1])


def truth_table(tree, pins):
    rows = []
    for row in range(2 ** len(pins)):
        rows.append(evaluate(tree, {pin: bool(row >> index & 1) for index, pin in enumerate(pins)}))
    return tuple(rows)


SYMMETRY = {}


def symmetric_groups(function, pins):
    """The input pins as groups whose members can be swapped without changing the function."""
    key = (function, pins)
    if key not in SYMMETRY:
        tree = parse_function(function)
        table = truth_table(tree, pins)
        groups = []
        for pin in pins:
            for group in groups:
                swapped = [pin if p == group[0] else group[0] if p == pin else p for p in pins]
                if truth_table(tree, swapped) == table:
                    group.append(pin)
                    break
            else:
                groups.append([pin])
        SYMMETRY[key] = groups
    return SYMMETRY[key]


def smt_of(tree, terms):
    kind = tree[0]
    if kind == "var":
        if tree[1] in ("VDD",):
            return "true"
        if tree[1] in ("VSS",):
            return "false"
        return terms[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_of(tree[1], terms)})"
    return "(" + kind + " " + " ".join(smt_of(part, terms) for part in tree[1]) + ")"


# Netlists with named sources
class Design:
    def __init__(self, path, lef_pins, state_cells, functions, revision_part):
        self.netlist = base.Netlist(path, lef_pins, state_cells)
        self.functions = functions
        self.cells = self.netlist.cells
        self.driver = self.netlist.driver
        self.readers = {}
        for name, cell in self.cells.items():
            for pin in cell["inputs"]:
                self.readers.setdefault(cell["pins"][pin], []).append((name, pin))
        self.revision = {net for net, (name, _) in self.driver.items() if revision_part in name}

    def source(self, net):
        """The source name of a net that is a port, a register or macro output or a revision net."""
        if net in self.revision:
            return "rev:" + net
        if net not in self.driver:
            if net in self.netlist.inputs:
                return "port:" + net
            fail(f"net {net} has no driver")
        name, pin = self.driver[net]
        if self.cells[name]["state"]:
            return f"state:{name}/{pin}"
        return None

    def gate(self, net):
        name, pin = self.driver[net]
        cell = self.cells[name]
        text = self.functions.get(cell["master"], {}).get(pin)
        if text is None:
            fail(f"{cell['master']}/{pin} has no function in the Liberty files")
        return name, cell, pin, text

    def order(self, nets):
        """Nets of the cones of the given nets, each after its inputs."""
        done = set()
        result = []
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded or self.source(net) is not None:
                    done.add(net)
                    result.append(net)
                    continue
                stack.append((net, True))
                _, cell, _, _ = self.gate(net)
                for pin in cell["inputs"]:
                    if cell["pins"][pin] not in done:
                        stack.append((cell["pins"][pin], False))
        return result

    def strash(self):
        """A key of each net's structure down to the sources: equal keys, equal functions."""
        keys = {}
        every = set(self.driver) | self.netlist.inputs
        for net in self.order(sorted(every)):
            source = self.source(net)
            if source is not None:
                keys[net] = hashlib.sha1(source.encode()).hexdigest()
                continue
            # By function, not by master, so that sizes and threshold flavours match, and with the inputs of
            # each group of interchangeable pins in sorted order
            _, cell, pin, function = self.gate(net)
            # In a layout's netlist a buffer or a pair of inverters passes its input on unchanged
            if getattr(self, "transparent", False) and len(cell["inputs"]) == 1:
                child = keys[cell["pins"][cell["inputs"][0]]]
                if function == "A":
                    keys[net] = child
                    continue
                if function == "!A" and child.startswith("not:"):
                    keys[net] = child[4:]
                    continue
                if function == "!A":
                    keys[net] = "not:" + child
                    continue
            groups = symmetric_groups(function, tuple(cell["inputs"]))
            text = function + ":" + "|".join(
                ",".join(sorted(keys[cell["pins"][p]] for p in group)) for group in groups)
            keys[net] = hashlib.sha1(text.encode()).hexdigest()
        return keys


# Patterns
class Patterns:
    """Random words for each source, and counterexamples that fix some sources in words of their own."""

    def __init__(self):
        self.examples = []
        self.cache = {}

    def words(self, source):
        if source not in self.cache:
            random_words = base.source_words(source)
            extra = []
            for index, example in enumerate(self.examples):
                seed = int.from_bytes(hashlib.sha1(f"{index}:{source}".encode()).digest()[:8], "little")
                word = numpy.random.default_rng(seed).integers(0, 2**64, dtype=numpy.uint64)
                if source in example:
                    word = numpy.uint64(2**64 - 1) if example[source] else numpy.uint64(0)
                extra.append(word)
            self.cache[source] = numpy.concatenate([random_words, numpy.array(extra, dtype=numpy.uint64)])
        return self.cache[source]

    def add(self, example):
        self.examples.append(example)
        self.cache = {}


def simulate(design, patterns, compiled, nets=None, override=None):
    """Words of every net (or of the cones of the given nets). override maps a net to words of its own."""
    override = override or {}
    ones = None
    values = dict(override)
    targets = sorted(set(design.driver) | design.netlist.inputs) if nets is None else nets
    for net in design.order(targets):
        if net in values:
            continue
        source = design.source(net)
        if source is not None:
            values[net] = patterns.words(source)
            continue
        _, cell, pin, text = design.gate(net)
        if ones is None:
            length = len(values[next(iter(values))]) if values else len(patterns.words("port:?"))
            ones = numpy.full(length, numpy.uint64(2**64 - 1))
            zeros = numpy.zeros(length, dtype=numpy.uint64)
        if text not in compiled:
            compiled[text] = base.compile_function(text)
        pin_values = {p: values[cell["pins"][p]] for p in cell["inputs"]}
        pin_values.setdefault("VDD", ones)
        pin_values.setdefault("VSS", zeros)
        values[net] = compiled[text](pin_values, ones, zeros) & ones
    return values


def resimulate(design, values, start_net, new_words, compiled):
    """Words of the fan-out cone of start_net when it carries new_words, as a dict of changed nets."""
    changed = {start_net: new_words}
    ones = numpy.full(len(new_words), numpy.uint64(2**64 - 1))
    zeros = numpy.zeros(len(new_words), dtype=numpy.uint64)
    cone = set()
    stack = [start_net]
    while stack:
        net = stack.pop()
        for name, _ in design.readers.get(net, []):
            cell = design.cells[name]
            if cell["state"]:
                continue
            for pin, out in cell["pins"].items():
                if pin not in cell["inputs"] and design.driver.get(out) == (name, pin) and out not in cone:
                    cone.add(out)
                    stack.append(out)
    for net in design.order(sorted(cone)):
        if net not in cone:
            continue
        _, cell, pin, text = design.gate(net)
        pin_values = {p: changed.get(cell["pins"][p], values[cell["pins"][p]]) for p in cell["inputs"]}
        pin_values.setdefault("VDD", ones)
        pin_values.setdefault("VSS", zeros)
        if text not in compiled:
            compiled[text] = base.compile_function(text)
        changed[net] = compiled[text](pin_values, ones, zeros) & ones
    return changed


# Proofs
# One solver process answers every check. A check compares two nets of the old netlist, or a new gate over
# old nets against an old net. Each side is expanded a few levels down the old netlist, and a net where the
# expansion stops is a free variable, the same one for both sides. Free variables can only make a check fail
# that would hold, never the reverse, so an equality found is proved.
class Solver:
    def __init__(self, timeout_ms):
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.send(f"(set-option :timeout {timeout_ms})")
        self.calls = 0
        self.unknown = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def check(self, lines):
        self.calls += 1
        self.send("(push 1)")
        for line in lines:
            self.send(line)
        self.send("(check-sat)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.model = {}
        if answer == "sat":
            # the values of the free variables, one line each, ended by a marker
            self.send("(get-model)")
            self.send('(echo "end-of-model")')
            self.process.stdin.flush()
            text = []
            while True:
                line = self.process.stdout.readline()
                if not line or line.strip() == "end-of-model":
                    break
                text.append(line)
            for name, value in re.findall(r"\(define-fun \|([^|]+)\| \(\) Bool\s+(true|false)\)", "".join(text)):
                self.model[name] = value == "true"
        self.send("(pop 1)")
        if answer not in ("sat", "unsat"):
            self.unknown += 1
        return answer

    def close(self):
        self.process.stdin.close()
        self.process.wait()


class Checker:
    def __init__(self, old, solver, depth):
        self.old = old
        self.solver = solver
        self.depth = depth
        self.trees = {}

    def tree(self, text):
        if text not in self.trees:
            self.trees[text] = parse_function(text)
        return self.trees[text]

    def region(self, roots):
        """Old nets within self.depth levels of each root, by root."""
        result = []
        for root in roots:
            seen = {root}
            level = [root]
            for _ in range(self.depth):
                following = []
                for net in level:
                    if self.old.source(net) is not None:
                        continue
                    _, cell, _, _ = self.old.gate(net)
                    for pin in cell["inputs"]:
                        child = cell["pins"][pin]
                        if child not in seen:
                            seen.add(child)
                            following.append(child)
                level = following
            result.append(seen)
        return result

    def equal(self, left_roots, right_roots, left_expression, right_expression):
        """Whether two expressions over old nets are equal. Each expression is called with the SMT term of an
        old net and a function that adds a line of its own, and gives its SMT term; the roots are the old nets
        that each reads."""
        left_region = set().union(*self.region(left_roots)) if left_roots else set()
        right_region = set().union(*self.region(right_roots)) if right_roots else set()
        shared = set()
        lines = []
        terms = {}

        def term(net, region):
            if net in terms:
                return terms[net]
            if net in shared or net not in region or self.old.source(net) is not None:
                name = f"|v:{net}|"
                lines.append(f"(declare-const {name} Bool)")
                terms[net] = name
                return name
            stack = [net]
            while stack:
                current = stack[-1]
                if current in terms:
                    stack.pop()
                    continue
                if current in shared or current not in region or self.old.source(current) is not None:
                    name = f"|v:{current}|"
                    lines.append(f"(declare-const {name} Bool)")
                    terms[current] = name
                    stack.pop()
                    continue
                _, cell, _, text = self.old.gate(current)
                waiting = [cell["pins"][p] for p in cell["inputs"] if cell["pins"][p] not in terms]
                if waiting:
                    stack.extend(waiting)
                    continue
                name = f"|g:{current}|"
                body = smt_of(self.tree(text), {p: terms[cell["pins"][p]] for p in cell["inputs"]})
                lines.append(f"(define-fun {name} () Bool {body})")
                terms[current] = name
                stack.pop()
            return terms[net]

        left = left_expression(lambda net: term(net, left_region), lines.append)
        right = right_expression(lambda net: term(net, right_region), lines.append)
        lines.append(f"(assert (xor {left} {right}))")
        return self.solver.check(lines) == "unsat"


class Comparison:
    def __init__(self, old, new, patterns, solver, depth, log):
        self.old = old
        self.new = new
        self.patterns = patterns
        self.checker = Checker(old, solver, depth)
        self.depth = depth
        self.log = log
        self.compiled = {}

    def new_leaves(self, net, mapping):
        """Old nets that a new net's expression reads: its cone down to mapped nets, within the depth."""
        leaves = set()
        seen = set()
        stack = [(net, 0)]
        while stack:
            current, level = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in mapping:
                leaves.add(mapping[current])
            elif level < self.depth and self.new.source(current) is None:
                _, cell, _, _ = self.new.gate(current)
                stack.extend((cell["pins"][p], level + 1) for p in cell["inputs"])
        return sorted(leaves)

    def equal_new_old(self, net, old_net, mapping):
        """Whether a new net equals an old one. The new net's gates are expanded down to new nets that are old
        nets, and a new net deeper than the depth, or a source without an old equal, is a free variable."""
        defined = {}

        def left(term_of, emit):
            stack = [(net, 0)]
            while stack:
                current, level = stack[-1]
                if current in defined:
                    stack.pop()
                    continue
                if current in mapping:
                    defined[current] = term_of(mapping[current])
                    stack.pop()
                    continue
                if level >= self.depth or self.new.source(current) is not None:
                    name = f"|fresh:{current}|"
                    emit(f"(declare-const {name} Bool)")
                    defined[current] = name
                    stack.pop()
                    continue
                _, cell, _, text = self.new.gate(current)
                waiting = [(cell["pins"][p], level + 1) for p in cell["inputs"] if cell["pins"][p] not in defined]
                if waiting:
                    stack.extend(waiting)
                    continue
                name = f"|n:{current}|"
                body = smt_of(self.checker.tree(text), {p: defined[cell["pins"][p]] for p in cell["inputs"]})
                emit(f"(define-fun {name} () Bool {body})")
                defined[current] = name
                stack.pop()
            return defined[net]

        def right(term_of, emit):
            return term_of(old_net)

        return self.checker.equal(self.new_leaves(net, mapping), [old_net], left, right)

    def map_nets(self):
        """New nets proved equal to old nets: by structure, else by a proof against the old nets of equal
        words."""
        old, new = self.old, self.new
        old_keys = old.strash()
        new_keys = new.strash()
        old_values = simulate(old, self.patterns, self.compiled)
        new_values = simulate(new, self.patterns, self.compiled)
        by_key = {}
        for net in sorted(old_keys):
            by_key.setdefault(old_keys[net], net)
        by_words = {}
        for net in sorted(old_values):
            if net in old.revision:
                continue
            by_words.setdefault(old_values[net].tobytes(), []).append(net)
        mapping = {}
        proved = 0
        for net in new.order(sorted(set(new.driver) | new.netlist.inputs)):
            if new_keys[net] in by_key:
                mapping[net] = by_key[new_keys[net]]
                continue
            if new.source(net) is not None:
                continue
            candidates = by_words.get(new_values[net].tobytes(), [])
            if getattr(old, "transparent", False):
                # Rare values (a wide decode is low in nearly every pattern) are shared by many nets, so in a
                # layout's netlist those whose driver computes the same function come first
                function = new.gate(net)[3]
                candidates = sorted(candidates, key=lambda other: old.source(other) is not None
                                    or old.gate(other)[3] != function)
            for candidate in candidates[:3]:
                if self.equal_new_old(net, candidate, mapping):
                    mapping[net] = candidate
                    proved += 1
                    break
        self.log(f"{len(mapping)} of {len(new_keys)} new nets are old nets, {proved} of them by proof")
        self.old_keys = old_keys
        self.old_values = old_values
        self.new_values = new_values
        return mapping


# Changed endpoints
def changed_endpoints(old, new, mapping, quick, full, log, added=()):
    """Endpoints whose new function differs from the old, with an assignment of the sources for each. The
    inputs of added registers are left out: their logic is built on its own."""
    old_points = {k: v for k, v in old.netlist.endpoints().items() if k.split("/")[0] not in added}
    new_points = {k: v for k, v in new.netlist.endpoints().items() if k.split("/")[0] not in added}
    # A layout's netlist has scan: the scan pins of its flops and the scan outputs are left out, as sign-off's
    # equivalence leaves them out with scan enable held low
    if getattr(old, "transparent", False):
        for key in sorted(old_points.keys() - new_points.keys()):
            name, _, pin = key.rpartition("/")
            if (name and pin in ("SE", "SI") and name in new.cells) or any(
                    re.fullmatch(pattern, key) for pattern in old.inserted):
                del old_points[key]
        for key in [k for k in new_points if any(re.fullmatch(pattern, k) for pattern in old.inserted)]:
            del new_points[key]
            old_points.pop(key, None)
    if old_points.keys() != new_points.keys():
        fail("the endpoints differ: " + ", ".join(sorted(old_points.keys() ^ new_points.keys())[:10]))
    old_keys = quick.old_keys
    changed = {}
    for point in sorted(new_points):
        a, b = old_points[point], new_points[point]
        if b in mapping and (mapping[b] == a or old_keys[mapping[b]] == old_keys[a]):
            continue
        if full.equal_new_old(b, a, mapping):
            continue
        model = full.checker.solver.model
        example = {}
        for name, value in model.items():
            if name.startswith("v:") and old.source(name[2:]) is not None:
                example[old.source(name[2:])] = value
        if full.checker.solver.unknown:
            fail(f"the solver decided nothing on endpoint {point}; an undecided proof is no pass")
        changed[point] = example
    log(f"{len(new_points)} endpoints, {len(changed)} changed")
    return changed, old_points, new_points


def fan_in(design, net):
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if design.source(current) is None:
            _, cell, _, _ = design.gate(current)
            stack.extend(cell["pins"][p] for p in cell["inputs"])
    return seen


# Rectification
# A point is an old net whose value, flipped in exactly the patterns where some endpoint differs, makes every
# endpoint equal to the new one. The flip is then written as a function of the point and one or two old nets
# (divisors): where it only clears the point, as point AND NOT h, where it only sets it, as point OR h, else
# as point XOR h, with h an old net, its complement, or the AND or OR of two.
def words_all(length):
    return numpy.full(length, numpy.uint64(2**64 - 1))


def find_points(old, new, patterns, compiled, changed, old_points, new_points, log):
    old_values = simulate(old, patterns, compiled)
    new_values = simulate(new, patterns, compiled)
    length = len(next(iter(old_values.values())))
    differs = numpy.zeros(length, dtype=numpy.uint64)
    for point in changed:
        differs |= old_values[old_points[point]] ^ new_values[new_points[point]]
    if not differs.any():
        fail("no pattern shows the changed endpoints differ")
    cones = [fan_in(old, old_points[point]) for point in sorted(changed)]
    candidates = set.intersection(*cones) if cones else set()
    candidates = sorted(net for net in candidates if net not in old.revision)
    log(f"{len(candidates)} old nets lie in the fan-in of every changed endpoint")
    by_net = {}
    for point, net in old_points.items():
        by_net.setdefault(net, []).append(point)
    points = []
    for net in candidates:
        trial = resimulate(old, old_values, net, old_values[net] ^ differs, compiled)
        good = True
        for point in changed:
            value = trial.get(old_points[point])
            if value is None or not numpy.array_equal(value, new_values[new_points[point]]):
                good = False
                break
        if not good:
            continue
        for other, value in trial.items():
            for point in by_net.get(other, []):
                if not numpy.array_equal(value, new_values[new_points[point]]):
                    good = False
        if good:
            points.append(net)
    log(f"{len(points)} of them mend every endpoint: {', '.join(points[:8])}")
    return points, old_values, differs


def divisors(old, old_values, point, differs, limit):
    """Ways to write the flipped point, each as (kind, [(net, inverted), ...]), simplest first."""
    value = old_values[point]
    ones = words_all(len(value))
    if not (differs & ~value).any():
        kind, care, target = "andnot", value, differs
    elif not (differs & value).any():
        kind, care, target = "or", ~value & ones, differs
    else:
        kind, care, target = "xor", ones, differs
    nets = sorted(net for net in old_values if net != point and net not in old.revision)
    found = []
    covering = []
    safe = []
    for net in nets:
        for inverted in (False, True):
            words = ~old_values[net] & ones if inverted else old_values[net]
            if not ((words ^ target) & care).any():
                found.append((kind, [(net, inverted)]))
            if not ((target & ~words) & care).any():
                covering.append((net, inverted, words))
            if not ((words & ~target) & care).any():
                safe.append((net, inverted, words))
        if len(found) >= limit:
            return found
    if found:
        return found
    # two divisors: an AND of covering ones or an OR of safe ones
    for group, operator in ((covering, "and"), (safe, "or")):
        if len(group) > 400:
            group = group[:400]
        for i in range(len(group)):
            for j in range(i + 1, len(group)):
                a, b = group[i][2], group[j][2]
                words = a & b if operator == "and" else a | b
                if not ((words ^ target) & care).any():
                    found.append((kind + "_" + operator, [group[i][:2], group[j][:2]]))
                    if len(found) >= limit:
                        return found
    if found:
        return found
    # Then by tightness, where the first 400 by name gave nothing: the covering nets that are high in the
    # fewest cared-for patterns first, and the safe ones that reach the most
    covering.sort(key=lambda item: (ones_in(item[2] & care), item[0], item[1]))
    safe.sort(key=lambda item: (-ones_in(item[2] & care), item[0], item[1]))
    for group, operator in ((covering, "and"), (safe, "or")):
        group = group[:400]
        for i in range(len(group)):
            for j in range(i + 1, len(group)):
                a, b = group[i][2], group[j][2]
                words = a & b if operator == "and" else a | b
                if not ((words ^ target) & care).any():
                    found.append((kind + "_" + operator, [group[i][:2], group[j][:2]]))
                    if len(found) >= limit:
                        return found
    if found:
        return found
    for group, operator in ((covering, "and"), (safe, "or")):
        group = group[:60]
        for i, j, k in itertools.combinations(range(len(group)), 3):
            a, b, c = group[i][2], group[j][2], group[k][2]
            words = a & b & c if operator == "and" else a | b | c
            if not ((words ^ target) & care).any():
                found.append((kind + "_" + operator, [group[i][:2], group[j][:2], group[k][:2]]))
                if len(found) >= limit:
                    return found
    return found


def ones_in(words):
    return int(numpy.unpackbits(words.view(numpy.uint8)).sum())


# Mapping onto the spares' functions
# The flipped point is a function of two or three signals. Circuits of the spare gates are enumerated by
# truth table, each gate's inputs drawn from the signals and the cheaper circuits found so far, and the
# cheapest circuit of the wanted table is kept (its gates form a tree).
def gate_tables(functions, masters):
    gates = []
    for master in masters:
        outputs = functions.get(master, {})
        if len(outputs) != 1:
            continue
        (pin, text), = outputs.items()
        tree = parse_function(text)
        inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"VDD", "VSS"})
        gates.append((master, pin, inputs, tree))
    return gates


def synthesize(target, signals, gates, max_cost=4):
    """The cheapest tree of gates over signals (name -> truth table as an int over 2**k rows) with the table
    target, as a list of (master, output pin, {pin: signal or gate index})."""
    mask = (1 << (1 << len([name for name in signals if name != "low"]))) - 1
    best = {table: (0, ("signal", name)) for name, table in signals.items()}
    for cost in range(1, max_cost + 1):
        known = sorted(best.items(), key=lambda item: (item[1][0], item[0]))
        additions = {}
        for master, pin, inputs, tree in gates:
            pool = [(table, entry) for table, entry in known if entry[0] <= cost - 1]
            if len(inputs) >= 4:
                pool = [(table, entry) for table, entry in pool if entry[0] <= 1]
            for combination in combinations_of(pool, len(inputs)):
                total = 1 + sum(entry[0] for _, entry in combination)
                if total != cost:
                    continue
                table = apply_table(tree, inputs, [t for t, _ in combination], mask)
                if table in best or table in additions:
                    continue
                additions[table] = (cost, ("gate", master, pin, inputs, [e[1] for _, e in combination]))
        best.update(additions)
        if target in best:
            return best[target]
    return None


def combinations_of(pool, count):
    if count == 0:
        yield []
        return
    for item in pool:
        for rest in combinations_of(pool, count - 1):
            yield [item] + rest


def apply_table(tree, inputs, tables, mask):
    result = 0
    for row in range(mask.bit_length()):
        values = {pin: bool(tables[index] >> row & 1) for index, pin in enumerate(inputs)}
        if evaluate(tree, values):
            result |= 1 << row
    return result


def input_tables(count):
    """Truth tables of count inputs over 2**count rows, input i being bit i of the row number."""
    tables = []
    for index in range(count):
        table = 0
        for row in range(1 << count):
            if row >> index & 1:
                table |= 1 << row
        tables.append(table)
    return tables


def flip_table(kind, inverted):
    """The table of the mended point over (point, d1[, d2]) for each kind of flip, where h is d1, or the AND
    or OR of d1 and d2, each inverted as given."""
    count = 1 + len(inverted)
    tables = input_tables(count)
    full = (1 << (1 << count)) - 1
    point = tables[0]
    divisor = [~tables[1 + i] & full if flag else tables[1 + i] for i, flag in enumerate(inverted)]
    h = divisor[0]
    for other in divisor[1:]:
        h = h & other if kind.endswith("_and") else h | other
    base_kind = kind.split("_")[0]
    if base_kind == "andnot":
        return point & ~h & full
    if base_kind == "or":
        return point | h
    return point ^ h


def circuit_cells(circuit, names, prefix, output):
    """Cells of a synthesized tree, as (name, master, {pin: net}), with its root driving output."""
    cells = []

    def build(entry, net):
        _, master, pin, inputs, children = entry
        name = f"{prefix}{len(cells)}"
        connections = {pin: net}
        cells.append((name, master, connections))
        for input_pin, child in zip(inputs, children):
            if child[0] == "signal":
                connections[input_pin] = names[child[1]]
            else:
                child_net = f"{prefix}{len(cells)}_y"
                connections[input_pin] = child_net
                build(child, child_net)

    if circuit[1][0] != "gate":
        fail("the mended point needs no gate")
    build(circuit[1], output)
    return cells


class Patched:
    """The old netlist with one point driven by patch cells: the old driver feeds a net of its own."""

    def __init__(self, old, point, cells, kept_net, functions, tie_net, tie_master):
        self.netlist = old.netlist
        self.functions = functions
        self.revision = old.revision
        self.cells = dict(old.cells)
        self.driver = dict(old.driver)
        name, pin = old.driver[point]
        cell = dict(self.cells[name])
        cell["pins"] = dict(cell["pins"])
        cell["pins"][pin] = kept_net
        self.cells[name] = cell
        self.driver[kept_net] = (name, pin)
        for cell_name, master, connections in cells:
            pins = {}
            inputs = []
            for cell_pin, net in connections.items():
                pins[cell_pin] = net
                if cell_pin in functions.get(master, {}):
                    self.driver[net] = (cell_name, cell_pin)
                else:
                    inputs.append(cell_pin)
            self.cells[cell_name] = {"master": master, "pins": pins, "inputs": sorted(inputs), "state": False}
        # inputs left on a spare's tie net
        tie = tie_net
        self.cells[tie + "_cell"] = {"master": tie_master, "pins": {"L": tie}, "inputs": [], "state": False}
        self.driver[tie] = (tie + "_cell", "L")
        self.readers = {}
        for cell_name, cell in self.cells.items():
            for cell_pin in cell["inputs"]:
                self.readers.setdefault(cell["pins"][cell_pin], []).append((cell_name, cell_pin))

    source = Design.source
    gate = Design.gate
    order = Design.order
    strash = Design.strash


def fan_out(design, net):
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, _ in design.readers.get(current, []):
            cell = design.cells[name]
            if cell["state"]:
                continue
            for pin, out in cell["pins"].items():
                if pin not in cell["inputs"]:
                    stack.append(out)
    return seen


def prove_patch(patched, new, mapping, point, old_points, new_points, solver, log):
    """Every endpoint behind the point proved equal to the new netlist's; else an assignment that differs."""
    behind = fan_out(patched, point)
    kept = {key: value for key, value in mapping.items() if value not in behind}
    full = Comparison(patched, new, Patterns(), solver, 1000, log)
    checked = 0
    for endpoint in sorted(old_points):
        if old_points[endpoint] not in behind:
            continue
        checked += 1
        if not full.equal_new_old(new_points[endpoint], old_points[endpoint], kept):
            if solver.unknown:
                fail(f"the solver decided nothing on {endpoint} of the patched netlist")
            example = {}
            for name, value in solver.model.items():
                if name.startswith("v:") and patched.source(name[2:]) is not None:
                    example[patched.source(name[2:])] = value
            return endpoint, example, checked
    return None, None, checked


def tcl_value(value):
    """A Tcl word for a JSON-like value: dicts and lists as lists, names in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(tcl_value(str(k)) + " " + tcl_value(v) for k, v in sorted(value.items())) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(v) for v in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if re.search(r"[{}\\]", text):
        fail(f"name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def revision_moves(old, new):
    """Revision nets whose tie cell changed: the bit moves from one cell of its pair to the other."""
    moves = []
    for net in sorted(new.revision):
        if net not in new.readers:
            continue
        if net not in old.revision:
            fail(f"revision net {net} is not in the old netlist")
        old_driver = old.driver[net]
        new_driver = new.driver[net]
        if old_driver != new_driver:
            if new_driver[0] not in old.cells:
                fail(f"revision cell {new_driver[0]} is not in the old netlist")
            moves.append({"net": net, "from": list(old_driver), "to": list(new_driver)})
    return moves


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL, same synthesis settings")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", nargs="+", required=True, help="masters of the spare gates")
    parser.add_argument("--tie", required=True, help="master of the spares' tie cells")
    parser.add_argument("--spare-flop", default="SDFHx1_ASAP7_75t_L", help="master of the spare flops")
    parser.add_argument("--def", dest="def_file", help="the base layout, for the places of an added register's inputs")
    parser.add_argument("--reach", type=float, default=80.0, help="how far a spare may be from its pins, um")
    parser.add_argument("--layout-netlist", action="store_true",
                        help="the old netlist is written from the base's layout, with scan, repair and spares")
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out*"],
                        help="ports that layout adds or rewires, not compared")
    parser.add_argument("--revision-cells", default="u_revision")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="patch description, JSON")
    parser.add_argument("--tcl", required=True, help="the same as a Tcl dict, for the layout tool")
    args = parser.parse_args()

    def log(text):
        print(f"eco_metal: {text}", flush=True)

    lef_pins = base.read_lef_pins(args.lef)
    state_cells, functions = base.read_liberty(args.liberty)
    old = Design(args.old, lef_pins, state_cells, functions, args.revision_cells)
    new = Design(args.new, lef_pins, state_cells, functions, args.revision_cells)
    if args.layout_netlist:
        # The base's netlist as its layout has it: repair buffers pass through, idle spares are no logic, and
        # the ports that scan adds are not compared
        old.transparent = True
        old.inserted = [re.escape(port).replace(r"\*", ".*") for port in args.inserted_ports]
        dropped = register_logic.drop_idle_spares(old)
        log(f"the base's layout netlist: {dropped} idle spare and tie cells left out")
    if old.netlist.inputs != new.netlist.inputs or old.netlist.outputs != new.netlist.outputs:
        fail("the ports differ, which no metal-only change can make")
    registers = register_logic.added_registers(old, new, args.liberty, args.spare_flop)
    if registers and not args.def_file:
        fail("an added register needs the base layout's DEF for the places of its inputs")
    register_logic.augment(old, registers, args.prefix)
    for register in registers:
        log(f"added register {register['name']} ({register['master']}), clock "
            f"{register['clock'].get('port') or register['clock'].get('gate')}")

    moves = revision_moves(old, new)
    for move in moves:
        log(f"revision {move['net']}: {move['from'][0]} to {move['to'][0]}")

    patterns = Patterns()
    quick_solver = Solver(3000)
    full_solver = Solver(60000)
    quick = Comparison(old, new, patterns, quick_solver, 6, log)
    full = Comparison(old, new, patterns, full_solver, 1000, log)
    mapping = quick.map_nets()
    changed, old_points, new_points = changed_endpoints(old, new, mapping, quick, full, log,
                                                        {register["name"] for register in registers})

    # Added registers: D logic on spare gates, proved against the new netlist
    registers_out = []
    if registers:
        positions = register_logic.read_positions(args.def_file)
        gates = gate_tables(functions, args.spares)
        for register in registers:
            cells = register_logic.d_logic(register, old, new, mapping, positions, gates, args.prefix,
                                           args.reach, log)
            extended = register_logic.Extended(old, cells, f"{args.prefix}tied", args.tie)
            proof = Comparison(extended, new, Patterns(), full_solver, 1000, log)
            if not proof.equal_new_old(register["new_d"], register["d_net"], mapping):
                if full_solver.unknown:
                    fail(f"the solver decided nothing on the D logic of {register['name']}")
                fail(f"the D logic of {register['name']} on spares differs from the new netlist's")
            log(f"register {register['name']}: D logic proved equal to the new netlist's")
            drivers = {}
            for _, _, connections in cells:
                for net in connections.values():
                    if net in old.driver and net != register["q_net"]:
                        drivers[net] = list(old.driver[net])
                    elif net not in old.driver and net in old.netlist.inputs:
                        drivers[net] = ["port", net]
            registers_out.append({"name": register["name"], "master": args.spare_flop,
                                  "register_master": register["master"], "q_pin": register["output"],
                                  "q_net": register["q_net"], "d_net": register["d_net"],
                                  "clock": register["clock"], "drivers": drivers,
                                  "cells": [{"name": n, "master": m, "pins": p} for n, m, p in cells]})
    points_out = []
    if changed:
        for example in changed.values():
            patterns.add(example)
        compiled = {}
        gates = gate_tables(functions, args.spares)
        verified = None
        for attempt in range(20):
            points, old_values, differs = find_points(old, new, patterns, compiled, changed, old_points,
                                                      new_points, log)
            if not points:
                fail(f"no single old net mends all {len(changed)} changed endpoints; a metal-only change of "
                     "this kind is not handled")
            tried = []
            for point in points:
                for kind, divisor_list in divisors(old, old_values, point, differs, 6):
                    inverted = [flag for _, flag in divisor_list]
                    table = flip_table(kind, inverted)
                    tables = input_tables(1 + len(divisor_list))
                    # an input left on the spare's tie net reads 0
                    signals = {"point": tables[0], "low": 0}
                    signals.update({f"d{i + 1}": tables[1 + i] for i in range(len(divisor_list))})
                    if len(divisor_list) <= 2:
                        circuit = synthesize(table, signals, gates)
                    else:
                        circuit = register_logic.synthesize_rows(table, signals, gates, 1 << (1 + len(divisor_list)))
                    if circuit is None:
                        continue
                    kept = f"{args.prefix}kept{point}"
                    names = {"point": kept, "low": f"{args.prefix}tied"}
                    names.update({f"d{i + 1}": net for i, (net, _) in enumerate(divisor_list)})
                    cells = circuit_cells(circuit, names, f"{args.prefix}patch", point)
                    patched = Patched(old, point, cells, kept, functions, names["low"], args.tie)
                    endpoint, example, checked = prove_patch(patched, new, mapping, point, old_points,
                                                             new_points, full_solver, log)
                    tried.append((point, kind, divisor_list))
                    if endpoint is None:
                        verified = (point, kind, divisor_list, cells, kept, checked)
                        break
                    log(f"{point} = {kind} {divisor_list} fails at {endpoint}; its counterexample joins the "
                        "patterns")
                    patterns.add(example)
                if verified or tried:
                    break
            if verified:
                break
        if not verified:
            fail("no patch was proved within 20 rounds")
        point, kind, divisor_list, cells, kept, checked = verified
        log(f"point {point} ({old.gate(point)[1]['master']} {old.driver[point][0]}), {kind} of "
            f"{', '.join(net + (' inverted' if flag else '') for net, flag in divisor_list)}: "
            f"{len(cells)} gates, {checked} endpoints behind the point proved equal")
        signal_drivers = {}
        q_nets = {register["q_net"] for register in registers}
        for cell_name, master, connections in cells:
            for pin, net in connections.items():
                if net in old.driver and net != point and net not in q_nets:
                    signal_drivers[net] = list(old.driver[net])
        points_out.append({"net": point, "driver": list(old.driver[point]), "kept": kept, "kind": kind,
                           "divisors": [{"net": net, "inverted": flag} for net, flag in divisor_list],
                           "cells": [{"name": n, "master": m, "pins": p} for n, m, p in cells],
                           "drivers": signal_drivers})

    report = {"old": args.old, "new": args.new, "changed_endpoints": sorted(changed),
              "proofs": quick_solver.calls + full_solver.calls, "patterns": 64 * len(patterns.words("port:clk")),
              "revision": moves, "points": points_out, "registers": registers_out}
    with open(args.out, "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)
        handle.write("\n")
    with open(args.tcl, "w") as handle:
        handle.write("set patch " + tcl_value({"revision": moves, "points": points_out, "registers": registers_out})
                     + "\n")
    quick_solver.close()
    full_solver.close()
    log(f"{len(changed)} changed endpoints, {len(points_out)} points, "
        f"{sum(len(p['cells']) for p in points_out)} gates, {len(registers_out)} registers with "
        f"{sum(len(r['cells']) for r in registers_out)} gates, {len(moves)} revision bits moved")


if __name__ == "__main__":
    main()
