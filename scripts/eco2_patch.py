#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys

import eco_patch
from eco_patch import Design, read_liberty, smt_cone

SPARE_NAME = re.compile(r"^eco1_spare_(\d+)_(\d+)_(\w+)$")
SPARE_KIND = {"NAND2": "nand2", "NOR2": "nor2", "INV": "inv", "AOI21": "aoi21", "OAI21": "oai21", "BUF": "buf",
              "FLOP": "flop"}
SPARE_PINS = {"NAND2": ("A", "B"), "NOR2": ("A", "B"), "INV": ("A",), "BUF": ("A",),
              "AOI21": ("A1", "A2", "B"), "OAI21": ("A1", "A2", "B")}
# Patterns of several densities, so that wide all-ones and all-zeros terms (a saturated counter,
# a decoded address) are reached as well as balanced logic: a word is the AND or the OR of k
# uniform words (density 2^-k or 1 - 2^-k).
DENSITIES = (("and", 1), ("and", 1), ("and", 1), ("and", 1), ("or", 3), ("or", 5), ("or", 8), ("and", 3),
             ("and", 5), ("and", 8))


def fail(message):
    raise SystemExit(f"eco2_patch: {message}")


# NETLISTS
def read_design(path, cells):
    """A netlist with its continuous assignments read as buffers."""
    text = open(path).read()
    count = [0]

    def buffer(match):
        count[0] += 1
        return f"BUFx2_ASAP7_75t_L eco2_assign_{count[0]} (.A({match.group(2)}), .Y({match.group(1)}));"

    text = re.sub(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", buffer, text)
    scratch = path + ".eco2_read.v"
    with open(scratch, "w") as handle:
        handle.write(text)
    return Design(scratch, cells)


def read_placement(path):
    """Cell origins and port places of a DEF, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        name = match.group(1).replace("\\", "")
        cells[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    ports = {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if place:
            ports[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    core = re.search(r"\nROW \S+ \S+ (\d+) (\d+)", text)
    return cells, ports, int(core.group(2)) / units


# PATTERNS
def signatures(design, nets, rounds, seed, models=()):
    """Words of each net over the rounds, from leaf values that depend on the leaf's name alone.
    Each model (leaf values where a changed input differs) adds two rounds around it, with one
    leaf in 8 and one in 32 flipped, since plain patterns rarely meet a decoded address."""
    words = {}
    plans = [("density", index) for index in range(rounds)]
    for number, model in enumerate(models):
        plans += [("model", number, 3), ("model", number, 5)]
    for index, plan in enumerate(plans):
        leaves = {}

        def leaf_value(key):
            if key not in leaves:
                digest = hashlib.blake2b(f"{seed}:{index}:{key}".encode(), digest_size=64).digest()
                parts = [int.from_bytes(digest[8 * i:8 * i + 8], "little") for i in range(8)]
                if plan[0] == "density":
                    operation, count = DENSITIES[plan[1] % len(DENSITIES)]
                    word = parts[0]
                    for part in parts[1:count]:
                        word = word & part if operation == "and" else word | part
                else:
                    model = models[plan[1]]
                    if key not in model:
                        word = parts[0]
                    else:
                        flips = parts[0]
                        for part in parts[1:plan[2]]:
                            flips &= part
                        word = ((1 << 64) - 1 if model[key] else 0) ^ flips
                leaves[key] = word
            return leaves[key]

        values = design.evaluate(nets, leaf_value)
        for net in nets:
            words[net] = (words.get(net, 0) << 64) | values[net]
    return words


def counterexample(left, left_net, right, right_net):
    """Leaf values under which the two nets differ, from the solver's model."""
    lines = []
    defined = {}
    leaves = set()
    a = smt_cone(left, "l:", left_net, lines, defined, leaves)
    b = smt_cone(right, "r:", right_net, lines, defined, leaves)
    script = [f"(declare-const |{key}| Bool)" for key in sorted(leaves)] + lines
    script += [f"(assert (distinct {a} {b}))", "(check-sat)", "(get-model)"]
    result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(script), capture_output=True, text=True)
    if not result.stdout.startswith("sat"):
        fail(f"no counterexample for {right_net}: {result.stdout[:100]}")
    model = {}
    for match in re.finditer(r"\(define-fun \|([^|]+)\| \(\) Bool\s+(true|false)\)", result.stdout):
        model[match.group(1)] = match.group(2) == "true"
    return model


def leaf_support(design, net, limit=4096):
    seen = set()
    keys = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > limit:
            return None
        key = design.leaf(current)
        if key is not None:
            keys.add(key)
            continue
        _name, _pin, master, pins = design.gate(current)
        stack.extend(pins[i] for i in design.cells[master]["inputs"] if i in pins)
    return frozenset(keys)


def support_masks(design, nets, index):
    """Leaf support of each net as a bit mask over index; a leaf outside index gives bit 0."""
    masks = {}
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in masks:
                stack.pop()
                continue
            key = design.leaf(net)
            if key is not None:
                masks[net] = 1 << index.get(key, -1) + 1 if key in index else 1
                stack.pop()
                continue
            _name, _pin, master, pins = design.gate(net)
            inputs = [pins[i] for i in design.cells[master]["inputs"] if i in pins]
            missing = [i for i in inputs if i not in masks]
            if missing:
                stack.extend(missing)
                continue
            mask = 0
            for i in inputs:
                mask |= masks[i]
            masks[net] = mask
            stack.pop()
    return masks


def greedy_conjunction(target, pool, full, limit=3):
    """Up to limit literals whose AND has the target's words, or None. pool: (words, literal)."""
    implied = [(words, item) for words, item in pool if target & (full ^ words) == 0]
    current = full
    chosen = []
    for _step in range(limit):
        best = None
        for words, item in implied:
            remaining = (current & words).bit_count()
            if best is None or remaining < best[0]:
                best = (remaining, words, item)
        if best is None or (current & best[1]) == current:
            return None
        current &= best[1]
        chosen.append(best[2])
        if current == target:
            return chosen
    return None


def prove_forms(checks, designs):
    """Each (design, net, template, literals) proved: the template is an SMT term over the literals'
    terms {0}, {1}, ...; a literal is (design or "leaf", net or leaf key, inverted)."""
    lines = []
    defined = {}
    leaves = set()
    tests = []
    for design_key, net, template, literals in checks:
        left = smt_cone(designs[design_key], design_key + ":", net, lines, defined, leaves)
        terms = []
        for literal_design, literal_net, inverted in literals:
            if literal_design == "leaf":
                leaves.add(literal_net)
                term = "|" + literal_net + "|"
            else:
                term = smt_cone(designs[literal_design], literal_design + ":", literal_net, lines, defined, leaves)
            terms.append(f"(not {term})" if inverted else term)
        tests.append(f"(distinct {left} {template.format(*terms)})")
    script = [f"(declare-const |{key}| Bool)" for key in sorted(leaves)] + lines
    for test in tests:
        script += ["(push 1)", f"(assert {test})", "(check-sat)", "(pop 1)"]
    result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(script), capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(checks) or any(answer not in ("sat", "unsat") for answer in answers):
        fail(f"the solver did not decide every form: {result.stdout[:200]} {result.stderr[:200]}")
    return [answer == "unsat" for answer in answers]


def form_counterexample(design, net, template, literals, base):
    """Leaf values under which a net and a candidate form of released nets differ."""
    lines = []
    defined = {}
    leaves = set()
    designs = {"n": design, "b": base}
    left = smt_cone(design, "n:", net, lines, defined, leaves)
    terms = []
    for literal_design, literal_net, inverted in literals:
        if literal_design == "leaf":
            leaves.add(literal_net)
            term = "|" + literal_net + "|"
        else:
            term = smt_cone(designs[literal_design], literal_design + ":", literal_net, lines, defined, leaves)
        terms.append(f"(not {term})" if inverted else term)
    script = [f"(declare-const |{key}| Bool)" for key in sorted(leaves)] + lines
    script += [f"(assert (distinct {left} {template.format(*terms)}))", "(check-sat)", "(get-model)"]
    result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(script), capture_output=True, text=True)
    if not result.stdout.startswith("sat"):
        fail(f"no counterexample for {net}: {result.stdout[:100]}")
    return {match.group(1): match.group(2) == "true"
            for match in re.finditer(r"\(define-fun \|([^|]+)\| \(\) Bool\s+(true|false)\)", result.stdout)}


def prove(pairs, designs):
    """Each (left, right, inverted) pair of nets proved equal (or complementary), by one solver run."""
    lines = []
    defined = {}
    leaves = set()
    checks = []
    for (left_design, left), (right_design, right), inverted in pairs:
        a = smt_cone(designs[left_design], left_design + ":", left, lines, defined, leaves)
        b = smt_cone(designs[right_design], right_design + ":", right, lines, defined, leaves)
        checks.append(f"(distinct {a} {'(not ' + b + ')' if inverted else b})")
    script = [f"(declare-const |{key}| Bool)" for key in sorted(leaves)] + lines
    for check in checks:
        script += ["(push 1)", f"(assert {check})", "(check-sat)", "(pop 1)"]
    result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(script), capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        fail(f"the solver did not decide every pair: {result.stdout[:200]} {result.stderr[:200]}")
    return [answer == "unsat" for answer in answers]


# AND-INVERTER GRAPH
class Graph:
    def __init__(self):
        self.nodes = []  # ("input", key) or ("and", literal, literal)
        self.table = {}

    def input(self, key):
        node = ("input", key)
        if node not in self.table:
            self.table[node] = len(self.nodes)
            self.nodes.append(node)
        return (self.table[node], False)

    def conjunction(self, a, b):
        if a > b:
            a, b = b, a
        node = ("and", a, b)
        if node not in self.table:
            self.table[node] = len(self.nodes)
            self.nodes.append(node)
        return (self.table[node], False)

    def function(self, text, pins):
        """A Liberty function of pins (literals) as a literal: ! before *, then ^, then +."""
        words = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", text)
        position = [0]

        def peek():
            return words[position[0]] if position[0] < len(words) else None

        def take():
            position[0] += 1
            return words[position[0] - 1]

        def negate(literal):
            return (literal[0], not literal[1])

        def unary():
            word = take()
            if word == "!":
                value = negate(unary())
            elif word == "(":
                value = disjunction()
                take()
            elif word in ("0", "1"):
                fail("a constant in a patched cone")
            else:
                value = pins[word]
            while peek() == "'":
                take()
                value = negate(value)
            return value

        def conjunction():
            value = unary()
            while peek() == "*":
                take()
                value = self.conjunction(value, unary())
            return value

        def exclusive():
            value = conjunction()
            while peek() == "^":
                take()
                other = conjunction()
                value = negate(self.conjunction(negate(self.conjunction(value, negate(other))),
                                                negate(self.conjunction(negate(value), other))))
            return value

        def disjunction():
            value = exclusive()
            while peek() == "+":
                take()
                value = negate(self.conjunction(negate(value), negate(exclusive())))
            return value

        value = disjunction()
        if position[0] != len(words):
            fail(f"cannot read the function {text}")
        return value


class Mapper:
    """Covers the graph with the spare types, cheapest first, counting a shared node once per use."""

    def __init__(self, graph, inputs):
        self.graph = graph
        self.inputs = inputs  # input key -> {False: net, True: net or None}
        self.costs = {}
        self.built = {}
        self.gates = []  # (kind, {pin: net}, output net)
        self.count = 0

    def cost(self, node, negated):
        key = (node, negated)
        if key in self.costs:
            return self.costs[key][0]
        self.costs[key] = (10 ** 6, None)
        kind = self.graph.nodes[node]
        options = []
        if kind[0] == "input":
            if self.inputs[kind[1]].get(negated):
                options.append((0, ("net",)))
            else:
                options.append((1 + self.cost(node, not negated), ("INV",)))
        else:
            _tag, a, b = kind
            if not negated:
                options.append((1 + self.cost(a[0], not a[1]) + self.cost(b[0], not b[1]), ("NOR2",)))
                for x, y in ((a, b), (b, a)):
                    inner = self.graph.nodes[x[0]]
                    if x[1] and inner[0] == "and":
                        _t, p, q = inner
                        options.append((1 + self.cost(*p) + self.cost(*q) + self.cost(y[0], not y[1]),
                                        ("AOI21", p, q, (y[0], not y[1]))))
                options.append((1 + self.cost(node, True), ("INV",)))
            else:
                options.append((1 + self.cost(*a) + self.cost(*b), ("NAND2",)))
                for x, y in ((a, b), (b, a)):
                    inner = self.graph.nodes[x[0]]
                    if x[1] and inner[0] == "and":
                        _t, p, q = inner
                        options.append((1 + self.cost(p[0], not p[1]) + self.cost(q[0], not q[1]) + self.cost(*y),
                                        ("OAI21", (p[0], not p[1]), (q[0], not q[1]), y)))
                options.append((1 + self.cost(node, False), ("INV",)))
        best = min(options, key=lambda option: option[0])
        self.costs[key] = best
        return best[0]

    def build(self, node, negated):
        key = (node, negated)
        if key in self.built:
            return self.built[key]
        self.cost(node, negated)
        _cost, choice = self.costs[key]
        kind = self.graph.nodes[node]
        if choice[0] == "net":
            net = self.inputs[kind[1]][negated]
        elif choice[0] == "INV":
            net = self.emit("INV", {"A": self.build(node, not negated)})
        elif choice[0] == "NOR2":
            _tag, a, b = kind
            net = self.emit("NOR2", {"A": self.build(a[0], not a[1]), "B": self.build(b[0], not b[1])})
        elif choice[0] == "NAND2":
            _tag, a, b = kind
            net = self.emit("NAND2", {"A": self.build(*a), "B": self.build(*b)})
        else:
            _tag, p, q, y = choice
            net = self.emit(choice[0], {"A1": self.build(*p), "A2": self.build(*q), "B": self.build(*y)})
        self.built[key] = net
        return net

    def emit(self, kind, pins):
        self.count += 1
        net = f"new:eco2_n{self.count}"
        self.gates.append((kind, pins, net))
        return net


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--database", required=True, help="netlist of the released layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the released layout")
    parser.add_argument("--changed", action="append", required=True)
    parser.add_argument("--band", type=float, required=True, help="height of the south I/O band, um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rounds", type=int, default=20)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = read_design(args.old, cells)
    new = read_design(args.new, cells)
    base = read_design(args.database, cells)
    placement, port_places, core_y0 = read_placement(args.def_file)
    band_top = core_y0 + args.band
    report = []

    # CHANGED INPUTS
    # As ECO 1's netlist stage finds them: random patterns, then the solver inside the changed modules.
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    if old.ports != new.ports:
        fail("the ports differ")
    if set(old_ends) - set(new_ends):
        fail("inputs of the released netlist are gone")
    new_registers = sorted(set(name.rsplit("/", 1)[0] for name in new_ends if name not in old_ends))
    shared = [name for name in new_ends if name in old_ends]
    words_new = signatures(new, [new_ends[name] for name in shared], 4, 1)
    words_old = signatures(old, [old_ends[name] for name in shared], 4, 1)
    changed = [name for name in shared if words_new[new_ends[name]] != words_old[old_ends[name]]]
    outside = [name for name in changed if not name.startswith(tuple(args.changed))]
    if outside:
        fail(f"{len(outside)} inputs outside the changed modules differ, such as {outside[0]}")
    inside = [name for name in shared if name.startswith(tuple(args.changed)) and name not in changed]
    verdicts = prove([(("o", old_ends[name]), ("n", new_ends[name]), False) for name in inside], {"o": old, "n": new})
    changed += [name for name, same in zip(inside, verdicts) if not same]
    for name in new_registers:
        if not new.instances[name][0].startswith("DFFHQN"):
            fail(f"new register {name} is a {new.instances[name][0]}")
    report.append(f"inputs compared {len(shared)}, proved by the solver {len(inside)}, changed {len(changed)}")
    report.append(f"new registers {len(new_registers)}: {' '.join(new_registers)}")
    report += [f"changed {name}" for name in sorted(changed)]

    # PLACES OF THE RELEASED LAYOUT
    def cell_place(name):
        if name not in placement:
            fail(f"no place for {name}")
        return placement[name][1], placement[name][2]

    def net_places(net):
        places = []
        for name, (master, pins) in base.instances.items():
            pass
        return places

    loads = {}
    for name, (master, pins) in base.instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    def in_band(net):
        for name, _pin in loads.get(net, []):
            if name.startswith("eco2_assign_"):
                continue
            if cell_place(name)[1] < band_top:
                return True
        if net in base.ports and net in port_places and port_places[net][1] < band_top:
            return True
        return False

    def net_centre(net):
        places = [cell_place(name) for name, _pin in loads.get(net, []) if not name.startswith("eco2_assign_")]
        if not places:
            fail(f"net {net} has no placed pin")
        return (sum(x for x, _y in places) / len(places), sum(y for _x, y in places) / len(places))

    # CUT POINTS
    # Each changed cone is walked from its register input towards its leaves. A net that the
    # released layout already has (same function, proved by the solver) ends the walk and is
    # reused; so do registers, ports and macros. The new registers' outputs are the spare flops'.
    base_nets = [net for net in base.driver if base.driver[net][0] != "port" or True]
    cone_nets = set()
    for name in [f"{register}/D" for register in new_registers] + changed:
        gates = set()
        new.cone(new_ends[name], gates)
        for gate in gates:
            for pin, net in new.instances[gate][1].items():
                if net in new.driver:
                    cone_nets.add(net)
    cone_nets = sorted(cone_nets)
    models = [counterexample(old, old_ends[name], new, new_ends[name]) for name in sorted(changed)]
    # A candidate that the patterns allow and the solver refutes brings its counterexample in as
    # a model, and the search runs again on the richer patterns.
    for attempt in range(6):
        refuted = False
        print(f"patterns on {len(cone_nets)} cone nets and {len(base_nets)} layout nets", file=sys.stderr)
        words_cone = signatures(new, cone_nets, args.rounds, 7, models)
        words_base = signatures(base, base_nets, args.rounds, 7, models)
        full = (1 << (64 * (args.rounds + 2 * len(models)))) - 1
        by_word = {}
        for net in base_nets:
            by_word.setdefault(words_base[net], []).append(net)

        base_leaf_net = {}
        for net in base.driver:
            key = base.leaf(net)
            if key is not None and not key.startswith("eco2_assign_"):
                base_leaf_net.setdefault(key, net)

        def usable(net):
            """A released net that may take a new load: ordinary logic outside the I/O band."""
            driver = base.driver.get(net)
            if driver is None or in_band(net):
                return False
            if driver[0] != "port" and base.instances[driver[0]][0].startswith(("TIE", "ICG")):
                return False
            if driver[0].startswith(("clk_", "clkbuf_", "eco1_spare_")):
                return False
            return True

        new_leaf = {f"{register}/QN": register for register in new_registers}
        roots = {f"{register}/D": new_ends[f"{register}/D"] for register in new_registers}
        roots.update({name: new_ends[name] for name in changed})

        # Divisors: released nets whose leaves all lie in the patched cones' leaves, and the new
        # registers' outputs. A cone net that no single released net matches may still be the AND or
        # the OR of two or three of them (resubstitution); a changed register input may be its
        # released net with a difference term of that kind.
        key_index = {}
        for root in roots.values():
            for key in leaf_support(new, root, limit=10 ** 6):
                key_index.setdefault(key, len(key_index))
        masks_new = support_masks(new, cone_nets, key_index)
        masks_base = support_masks(base, base_nets, key_index)
        divisors = {}
        for net in base_nets:
            mask = masks_base[net]
            words = words_base[net]
            if mask & 1 or mask == 0 or words in (0, full) or not usable(net):
                continue
            best = divisors.get(words)
            if best is None or len(loads.get(net, [])) < len(loads.get(best[1], [])):
                divisors[words] = (mask, net)
        flop_words = {}
        for net in cone_nets:
            key = new.leaf(net)
            if key in new_leaf:
                flop_words[key] = words_cone[net]
        print(f"divisors {len(divisors)} over {len(key_index)} leaves", file=sys.stderr)

        def pool_for(mask):
            pool = []
            for words, (divisor_mask, net) in divisors.items():
                if divisor_mask & ~mask == 0:
                    pool.append((words, ("b", net, False)))
                    pool.append((full ^ words, ("b", net, True)))
            for key, words in flop_words.items():
                if (1 << key_index[key] + 1) & mask:
                    pool.append((words, ("leaf", key, False)))
                    pool.append((full ^ words, ("leaf", key, True)))
            return pool

        cuts = {}  # cone net -> ("net", released net, inverted) or ("and"/"or", literals) or ("diff", ...)
        patch_gates = set()
        proofs = 0
        for root_name, root in sorted(roots.items()):
            queue = [root]
            seen = set()
            while queue:
                net = queue.pop(0)
                if net in seen or net in cuts:
                    continue
                seen.add(net)
                key = new.leaf(net)
                if key is not None:
                    if key in new_leaf:
                        continue
                    if key not in base_leaf_net:
                        fail(f"the leaf {key} of the patched cone is not in the released layout")
                    target = base_leaf_net[key]
                    if not usable(target):
                        fail(f"the leaf {key} drives a net in the I/O band or on a clock ({target})")
                    cuts[net] = ("net", target, False)
                    continue
                words = words_cone[net]
                if net != root:
                    candidates = []
                    for inverted in (False, True):
                        for target in by_word.get(words ^ (full if inverted else 0), []):
                            if usable(target):
                                candidates.append((len(loads.get(target, [])), target, inverted))
                    candidates.sort()
                    support = leaf_support(new, net)
                    kept = []
                    for _fanout, target, inverted in candidates[:24]:
                        other = leaf_support(base, target)
                        if support is not None and other is not None and other <= support:
                            kept.append((target, inverted))
                    if kept:
                        verdicts = prove([(("n", net), ("b", target), inverted) for target, inverted in kept],
                                         {"n": new, "b": base})
                        proofs += len(kept)
                        proved = [item for item, same in zip(kept, verdicts) if same]
                        if proved:
                            cuts[net] = ("net", proved[0][0], proved[0][1])
                            continue
                pool = pool_for(masks_new[net])
                found = None
                if root_name in changed and net == root:
                    instance = root_name.rsplit("/", 1)[0]
                    released = base.instances[instance][1]["D"]
                    difference = words ^ words_base[released]
                    literals = greedy_conjunction(difference, pool, full, limit=6)
                    if literals:
                        released_literal = ("b", released, False)
                        count = len(literals)
                        term = "(and " + " ".join(f"{{{i + 1}}}" for i in range(count)) + ")" if count > 1 else "{1}"
                        if difference & (full ^ words_base[released]) == 0:
                            found = ("diff_andnot", [released_literal] + literals, "(and {0} (not " + term + "))")
                        elif difference & words_base[released] == 0:
                            found = ("diff_or", [released_literal] + literals, "(or {0} " + term + ")")
                        else:
                            found = ("diff_xor", [released_literal] + literals, "(xor {0} " + term + ")")
                else:
                    for operation in ("and", "or"):
                        target = words if operation == "and" else full ^ words
                        literals = greedy_conjunction(target, pool, full)
                        if literals and len(literals) > 1:
                            if operation == "and":
                                template = "(and " + " ".join(f"{{{i}}}" for i in range(len(literals))) + ")"
                                found = ("and", literals, template)
                            else:
                                literals = [(d, n, not inverted) for d, n, inverted in literals]
                                template = "(or " + " ".join(f"{{{i}}}" for i in range(len(literals))) + ")"
                                found = ("or", literals, template)
                            break
                if found:
                    proofs += 1
                    if prove_forms([("n", net, found[2], found[1])], {"n": new, "b": base})[0]:
                        cuts[net] = found
                        continue
                    models.append(form_counterexample(new, net, found[2], found[1], base))
                    refuted = True
                name, _pin, master, pins = new.gate(net)
                patch_gates.add(name)
                queue.extend(pins[i] for i in sorted(new.cells[master]["inputs"]) if i in pins)
        if not refuted:
            break
    else:
        fail("the search for reusable nets did not settle in six rounds")
    report.append(f"cut points {len(cuts)} (solver runs on {proofs} candidates), patched gates {len(patch_gates)}")

    def literal_text(literal):
        design_key, net, inverted = literal
        return ("!" if inverted else "") + net
    for net, cut in sorted(cuts.items()):
        if cut[0] == "net":
            report.append(f"reuse {net} = {'!' if cut[2] else ''}{cut[1]}")
        else:
            report.append(f"reuse {net} = {cut[0]} " + " ".join(literal_text(item) for item in cut[1]))

    # MAPPING ONTO THE SPARE TYPES
    graph = Graph()
    inputs = {}
    literal = {}

    def input_literal(item):
        design_key, net, inverted = item
        if design_key == "b":
            key = "net:" + net
            inputs.setdefault(key, {False: key, True: None})
        else:
            register = new_leaf[net]
            key = "flop:" + register
            inputs.setdefault(key, {False: key, True: None})
        value = graph.input(key)
        return (value[0], inverted)

    def negate(value):
        return (value[0], not value[1])

    def conjunction(values):
        result = values[0]
        for value in values[1:]:
            result = graph.conjunction(result, value)
        return result

    def net_literal(net):
        if net in literal:
            return literal[net]
        if net in cuts:
            cut = cuts[net]
            if cut[0] == "net":
                value = input_literal(("b", cut[1], cut[2]))
            else:
                values = [input_literal(item) for item in cut[1]]
                if cut[0] == "and":
                    value = conjunction(values)
                elif cut[0] == "or":
                    value = negate(conjunction([negate(v) for v in values]))
                else:
                    term = conjunction(values[1:])
                    if cut[0] == "diff_andnot":
                        value = graph.conjunction(values[0], negate(term))
                    elif cut[0] == "diff_or":
                        value = negate(graph.conjunction(negate(values[0]), negate(term)))
                    else:
                        value = negate(graph.conjunction(negate(graph.conjunction(values[0], negate(term))),
                                                         negate(graph.conjunction(negate(values[0]), term))))
        elif new.leaf(net) in new_leaf:
            value = input_literal(("leaf", new.leaf(net), False))
        else:
            name, pin, master, pins = new.gate(net)
            arguments = {i: net_literal(pins[i]) for i in sorted(new.cells[master]["inputs"]) if i in pins}
            value = graph.function(new.cells[master]["outputs"][pin], arguments)
        literal[net] = value
        return value

    mapper = Mapper(graph, inputs)
    outputs = {}
    for root_name, root in sorted(roots.items()):
        node, negated = net_literal(root)
        outputs[root_name] = mapper.build(node, negated)
    # The mapped gates on the same patterns must give every changed input's words.
    simulated = {}
    for key in inputs:
        if key.startswith("net:"):
            simulated[key] = words_base[key[4:]]
        else:
            simulated[key] = flop_words[key[5:] + "/QN"]
    for kind, pins, net in mapper.gates:
        values = {pin: simulated[source] for pin, source in pins.items()}
        if kind == "INV":
            value = full ^ values["A"]
        elif kind == "BUF":
            value = values["A"]
        elif kind == "NAND2":
            value = full ^ (values["A"] & values["B"])
        elif kind == "NOR2":
            value = full ^ (values["A"] | values["B"])
        elif kind == "AOI21":
            value = full ^ ((values["A1"] & values["A2"]) | values["B"])
        else:
            value = full ^ ((values["A1"] | values["A2"]) & values["B"])
        simulated[net] = value
    for root_name, net in outputs.items():
        if simulated[net] != words_cone[roots[root_name]]:
            fail(f"the mapped patch of {root_name} differs from the patched netlist on the patterns")

    kinds = {}
    for kind, _pins, _net in mapper.gates:
        kinds[kind] = kinds.get(kind, 0) + 1
    report.append("mapped gates " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) +
                  f", flops {len(new_registers)}")

    # SPARES
    # A spare is free while every input is on its island's tie net. Islands with a cell in the
    # I/O band's rows are not used.
    islands = {}
    for name, (master, pins) in base.instances.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(3) == "tie":
            continue
        island = (int(match.group(1)), int(match.group(2)))
        tie_net = base.instances[f"eco1_spare_{island[0]}_{island[1]}_tie"][1].get("L")
        inputs_tied = all(net == tie_net for pin, net in pins.items() if pin in cells[master]["inputs"])
        kind = re.sub(r"_\d$", "", match.group(3)).upper()
        islands.setdefault(island, {"cells": [], "free": {}})
        islands[island]["cells"].append(name)
        if inputs_tied:
            islands[island]["free"].setdefault(kind, []).append(name)
    excluded = sorted(island for island, item in islands.items()
                      if any(cell_place(name)[1] < band_top for name in item["cells"]))
    report.append(f"islands {len(islands)}, in the I/O band's rows {len(excluded)}: " +
                  " ".join(f"({c},{r})" for c, r in excluded))
    for island in excluded:
        del islands[island]
    for island, item in islands.items():
        xs = [cell_place(name)[0] for name in item["cells"]]
        ys = [cell_place(name)[1] for name in item["cells"]]
        item["place"] = (sum(xs) / len(xs), sum(ys) / len(ys))

    # PLACES OF THE PATCH
    # Each mapped gate and flop sits, in a first estimate, at the mean of what it connects to:
    # the reused nets' pins, the changed registers and the other patch cells. It then takes a free
    # spare of its type in the nearest island.
    cells_of_patch = [(f"g{index}", kind, pins, net) for index, (kind, pins, net) in enumerate(mapper.gates)]
    for register in new_registers:
        cells_of_patch.append((f"f:{register}", "FLOP", {"D": outputs[f"{register}/D"]}, f"flop:{register}"))
    fixed = {}
    for key in inputs:
        if key.startswith("net:"):
            fixed["net:" + key[4:]] = net_centre(key[4:])
    sinks = {}
    for root_name, net in outputs.items():
        if root_name.split("/")[0] in new_registers:
            continue
        instance = root_name.rsplit("/", 1)[0]
        sinks.setdefault(net, []).append(cell_place(instance))
    place = {}
    for item in cells_of_patch:
        place[item[0]] = (125.0, 62.0)
    for _round in range(30):
        for name, kind, pins, output in cells_of_patch:
            points = []
            for net in list(pins.values()) + [output]:
                if net in fixed:
                    points.append(fixed[net])
                points += sinks.get(net, [])
                for other, _kind, other_pins, other_output in cells_of_patch:
                    if other == name:
                        continue
                    if other_output == net or net in other_pins.values():
                        points.append(place[other])
            if points:
                place[name] = (sum(x for x, _y in points) / len(points), sum(y for _x, y in points) / len(points))
    chosen = {}
    for name, kind, pins, output in sorted(cells_of_patch, key=lambda item: item[1] != "FLOP"):
        x, y = place[name]
        ranked = sorted(islands, key=lambda island: abs(islands[island]["place"][0] - x) +
                        abs(islands[island]["place"][1] - y))
        for island in ranked:
            free = islands[island]["free"].get(kind, [])
            if free:
                chosen[name] = free.pop(0)
                break
        else:
            fail(f"no free {kind} spare is left for the patch; the change must be redesigned")

    # EDIT LIST
    flop_output = {f"flop:{register}": f"new:eco2_{re.sub(r'[^A-Za-z0-9]+', '_', register).strip('_')}"
                   for register in new_registers}

    def reference(net):
        return flop_output.get(net, net)

    lines = []
    for name, kind, pins, output in cells_of_patch:
        spare = chosen[name]
        if kind == "FLOP":
            register = output[5:]
            domain = eco_patch.clock_domain(new, register)
            lines.append(f"eco2_flop {spare} {domain} {{{register}}} {{D {reference(pins['D'])} QN {flop_output[output]}}}")
            report.append(f"flop {register} on {spare} ({domain}), island estimate "
                          f"{place[name][0]:.1f} {place[name][1]:.1f}")
        else:
            connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
            output_pin = "Y"
            lines.append(f"eco2_gate {spare} {{{connections} {output_pin} {output}}}")
            report.append(f"gate {kind} on {spare}: {connections} -> {output}")
    for root_name in sorted(changed):
        instance, pin = root_name.rsplit("/", 1)
        lines.append(f"eco2_connect {{{eco_patch.database_name(instance)}}} {pin} {reference(outputs[root_name])}")
        report.append(f"rewire {root_name} to {reference(outputs[root_name])}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:6]))


if __name__ == "__main__":
    sys.exit(main())
