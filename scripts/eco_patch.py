#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import subprocess
import sys

MASK = (1 << 64) - 1
CLOCK_PINS = {"CLK", "clk"}


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = re.compile(r"[{}]").search(text, index)
                depth += 1 if brace.group() == "{" else -1
                index = brace.end()
            body = text[start:index]
            cell = {"inputs": set(), "outputs": {}, "sequential": False}
            if re.search(r"\n\s*(ff|latch|statetable|memory)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pin_index = pin_start
                while depth:
                    brace = re.compile(r"[{}]").search(body, pin_index)
                    depth += 1 if brace.group() == "{" else -1
                    pin_index = brace.end()
                pin_body = body[pin_start:pin_index]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].add(pin.group(2))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(2)] = function.group(1) if function else None
            if any(function is None for function in cell["outputs"].values()):
                cell["sequential"] = True
            cells[name] = cell
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression, text, "eval")


# NETLIST
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(){},;.:\[\]]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group()
        yield token.strip()[1:] if token.startswith("\\") else token


def read_netlist(path):
    stream = list(tokens(open(path).read()))
    ports = {}
    instances = {}
    position = 0

    def signal_list(start):
        # One pin's connection: a net, a bit of a bus, or a concatenation, most significant first.
        if stream[start] == ")":
            return [], start
        if stream[start] == "{":
            items = []
            index = start + 1
            while stream[index] != "}":
                if stream[index] != ",":
                    items.append(stream[index])
                index += 1
            return items, index + 1
        return [stream[start]], start + 1

    while position < len(stream):
        token = stream[position]
        if token in ("input", "output", "wire"):
            end = stream.index(";", position)
            words = stream[position + 1:end]
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                if token != "wire":
                    if width:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{word}[{bit}]"] = token
                    else:
                        ports[word] = token
            position = end + 1
        elif token in ("module", "endmodule"):
            position = stream.index(";", position) + 1 if token == "module" else position + 1
        elif position + 2 < len(stream) and stream[position + 2] == "(" and token not in (";",):
            master = token
            name = stream[position + 1]
            index = position + 3
            pins = {}
            while stream[index] != ")":
                if stream[index] == ".":
                    pin = stream[index + 1]
                    assert stream[index + 2] == "("
                    items, index = signal_list(index + 3)
                    assert stream[index] == ")", (path, name, pin)
                    index += 1
                    if len(items) == 1 and "[" not in pin:
                        pins[pin] = items[0]
                    else:
                        for bit, item in enumerate(reversed(items)):
                            pins[f"{pin}[{bit}]"] = item
                else:
                    index += 1
            instances[name] = (master, pins)
            position = stream.index(";", index) + 1
        else:
            raise SystemExit(f"{path}: cannot read near '{' '.join(stream[position:position + 8])}'")
    return ports, instances


# LOGIC
class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.functions = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"{path}: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]:
                    self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)

    def leaf(self, net):
        """The key of a net that a register, macro or port drives; None for logic."""
        if net not in self.driver:
            raise SystemExit(f"net {net} has no driver")
        name, pin = self.driver[net]
        if name == "port":
            return f"port:{pin}"
        if self.cells[self.instances[name][0]]["sequential"]:
            return f"{name}/{pin}"
        return None

    def endpoints(self):
        found = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            if not cell["sequential"]:
                continue
            for pin, net in pins.items():
                if (pin in cell["inputs"] or pin.split("[")[0] in cell["inputs"]) and pin not in CLOCK_PINS:
                    found[f"{name}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[f"port:{port}"] = port
        return found

    def gate(self, net):
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        return name, pin, master, pins

    def evaluate(self, nets, leaf_value):
        values = {}
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                key = self.leaf(net)
                if key is not None:
                    values[net] = leaf_value(key)
                    stack.pop()
                    continue
                name, pin, master, pins = self.gate(net)
                inputs = self.cells[master]["inputs"]
                missing = [pins[i] for i in inputs if i in pins and pins[i] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                local = {i: values[pins[i]] for i in inputs if i in pins}
                if master.startswith("TIEHI"):
                    values[net] = MASK
                elif master.startswith("TIELO"):
                    values[net] = 0
                else:
                    key = (master, pin)
                    if key not in self.functions:
                        self.functions[key] = compile_function(self.cells[master]["outputs"][pin])
                    values[net] = eval(self.functions[key], {}, {"v": local}) & MASK
                stack.pop()
        return values

    def cone(self, net, gates):
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                continue
            name, _pin, master, pins = self.gate(net)
            gates.add(name)
            for pin in self.cells[master]["inputs"]:
                if pin in pins:
                    stack.append(pins[pin])


# PROOF
# Liberty functions in SMT-LIB: ! before *, then ^, then +.
def smt_function(text, pins):
    words = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def unary():
        word = take()
        if word == "!":
            value = f"(not {unary()})"
        elif word == "(":
            value = disjunction()
            take()
        elif word in ("0", "1"):
            value = "true" if word == "1" else "false"
        else:
            value = pins[word]
        while peek() == "'":
            take()
            value = f"(not {value})"
        return value

    def conjunction():
        terms = [unary()]
        while peek() == "*":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        value = terms[0]
        for term in terms[1:]:
            value = f"(xor {value} {term})"
        return value

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    value = disjunction()
    if position != len(words):
        raise SystemExit(f"cannot read the function {text}")
    return value


def smt_cone(design, prefix, net, lines, defined, leaves):
    order = []
    stack = [(net, False)]
    while stack:
        current, ready = stack.pop()
        symbol = prefix + current
        if symbol in defined:
            continue
        key = design.leaf(current)
        if key is not None:
            leaves.add(key)
            defined[symbol] = "|" + key + "|"
            continue
        name, pin, master, pins = design.gate(current)
        inputs = [pins[i] for i in design.cells[master]["inputs"] if i in pins]
        if not ready:
            stack.append((current, True))
            stack.extend((i, False) for i in inputs)
            continue
        if master.startswith("TIEHI"):
            body = "true"
        elif master.startswith("TIELO"):
            body = "false"
        else:
            local = {i: defined[prefix + pins[i]] for i in design.cells[master]["inputs"] if i in pins}
            body = smt_function(design.cells[master]["outputs"][pin], local)
        defined[symbol] = "|" + symbol + "|"
        lines.append(f"(define-fun |{symbol}| () Bool {body})")
    return defined[prefix + net]


def prove_equal(old, new, names, old_ends, new_ends):
    """Names of the endpoints whose functions differ, by one solver run."""
    lines = []
    defined = {}
    leaves = set()
    pairs = []
    for name in names:
        left = smt_cone(old, "o:", old_ends[name], lines, defined, leaves)
        right = smt_cone(new, "n:", new_ends[name], lines, defined, leaves)
        pairs.append((name, left, right))
    script = [f"(declare-const |{key}| Bool)" for key in sorted(leaves)] + lines
    for _name, left, right in pairs:
        script += ["(push 1)", f"(assert (distinct {left} {right}))", "(check-sat)", "(pop 1)"]
    result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(script), capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        raise SystemExit(f"the solver did not decide every input: {result.stdout[:200]} {result.stderr[:200]}")
    return [name for (name, _l, _r), answer in zip(pairs, answers) if answer == "sat"]


def clock_domain(design, name):
    net = design.instances[name][1]["CLK"]
    for _ in range(16):
        driver, pin = design.driver[net]
        if driver == "port":
            return pin
        for prefix, domain in (("u_occ_mc.", "clk_mc"), ("u_occ_mac.", "clk_mac"), ("u_clkmux_reg.", "clk_reg")):
            if driver.startswith(prefix):
                return domain
        master, pins = design.instances[driver]
        net = [pins[i] for i in sorted(design.cells[master]["inputs"]) if i in pins][0]
    raise SystemExit(f"no clock domain for {name}")


def tcl_word(text):
    return "{" + text + "}"


def database_name(name):
    """Instance names as the layout database holds them, with the brackets of an escaped
    Verilog name escaped again, so that they stay names and are not read as bus bits."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--changed", action="append", required=True,
                        help="instance prefix of a module whose RTL the patch changes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--rounds", type=int, default=16)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Design(args.old, cells)
    new = Design(args.new, cells)
    if old.ports != new.ports:
        raise SystemExit("the ports differ")

    old_ends = old.endpoints()
    new_ends = new.endpoints()
    removed = sorted(set(old_ends) - set(new_ends))
    if removed:
        raise SystemExit(f"{len(removed)} inputs of the frozen netlist are gone, such as {removed[0]}")
    changed = set(name for name in new_ends if name not in old_ends)
    shared = [name for name in new_ends if name in old_ends]

    # Random patterns first, on every input: a difference outside the changed modules stops the run.
    generator = random.Random(1)
    leaves = {}

    def leaf_value(key):
        if key not in leaves:
            leaves[key] = generator.getrandbits(64)
        return leaves[key]

    for _ in range(args.rounds):
        leaves.clear()
        new_values = new.evaluate([new_ends[name] for name in shared], leaf_value)
        old_values = old.evaluate([old_ends[name] for name in shared], leaf_value)
        for name in shared:
            if new_values[new_ends[name]] != old_values[old_ends[name]]:
                changed.add(name)
    outside = sorted(name for name in changed if name in old_ends and not name.startswith(tuple(args.changed)))
    if outside:
        raise SystemExit(f"{len(outside)} inputs outside the changed modules differ, such as {outside[0]}")

    # The solver settles the rest of the changed modules' inputs, which random patterns rarely
    # reach through a decoded address.
    inside = [name for name in shared if name.startswith(tuple(args.changed)) and name not in changed]
    proved_different = prove_equal(old, new, inside, old_ends, new_ends)
    changed.update(proved_different)

    gates = set()
    for name in changed:
        new.cone(new_ends[name], gates)

    # EDIT LIST
    new_registers = sorted(set(name.rsplit("/", 1)[0] for name in changed) - set(old.instances))
    lines = []
    for name in new_registers:
        master = new.instances[name][0]
        if not master.startswith("DFFHQN"):
            raise SystemExit(f"new register {name} is a {master}")
        lines.append(f"eco_register {tcl_word(database_name(name))} {master} {clock_domain(new, name)}")

    def reference(net):
        key = new.leaf(net)
        if key is None:
            return "new:" + args.prefix + net
        if key.startswith("port:"):
            return key
        instance, pin = key.rsplit("/", 1)
        return f"pin:{database_name(instance)}/{pin}"

    for name in sorted(gates):
        master, pins = new.instances[name]
        connections = " ".join(f"{pin} {tcl_word(reference(net))}" for pin, net in sorted(pins.items()))
        lines.append(f"eco_gate {tcl_word(args.prefix + database_name(name))} {master} {{{connections}}}")
    for name in sorted(changed):
        if name.startswith("port:"):
            raise SystemExit(f"output port {name} changes, which the ECO does not allow")
        instance, pin = name.rsplit("/", 1)
        lines.append(f"eco_connect {tcl_word(database_name(instance))} {pin} {tcl_word(reference(new_ends[name]))}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    existing = sorted(name for name in changed if name.rsplit("/", 1)[0] not in new_registers)
    print(f"inputs compared {len(shared)}, proved by the solver {len(inside)}, changed {len(existing)}")
    print(f"new registers {len(new_registers)}, cone gates {len(gates)}")
    for name in existing:
        print(f"  changed {name}")


if __name__ == "__main__":
    sys.exit(main())
