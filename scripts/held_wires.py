#!/usr/bin/env python3
import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation

OCC_DRIVER = ("u_occ_mc.u_or.u_or", "Y")
HELD_PREFIXES = ("clk_mc_spine_", "clk_mc_leaf_")
BUFFER_MASTERS = re.compile(r"^(BUF|INV|HB)")
MIN_HELD = 60
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r'"[^"]*"|[^\s"]+')
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"#]+')


class HeldError(Exception):
    pass


def fail(message):
    raise HeldError(message)


def tokenize(text):
    return TOKEN.findall(text)


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="surrogateescape", newline="") as stream:
            return stream.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def write_text(path, text):
    with open(path, "w", encoding="utf-8", errors="surrogateescape", newline="") as stream:
        stream.write(text)


# DEF SECTIONS

class Entry:
    def __init__(self, name, first, last, lines):
        self.name = name
        self.first = first  # line index of "- name"
        self.last = last  # line index of the closing ";"
        self.text = "".join(lines)

    def tokens(self):
        return tokenize(self.text)


class Section:
    def __init__(self, path, lines, keyword):
        self.keyword = keyword
        header = re.compile(rf"^\s*{keyword}\s+(\d+)\s*;")
        footer = re.compile(rf"^\s*END\s+{keyword}\s*$")
        starts = [index for index, line in enumerate(lines) if header.match(line)]
        ends = [index for index, line in enumerate(lines) if footer.match(line)]
        if not starts or not ends:
            fail(f"{path}: no {keyword} section")
        if len(starts) > 1 or len(ends) > 1 or ends[0] < starts[0]:
            fail(f"{path}: {keyword} section is not single and closed")
        self.start, self.end = starts[0], ends[0]
        self.count = int(header.match(lines[self.start]).group(1))
        self.entries = []
        entry_first = None
        for index in range(self.start + 1, self.end):
            line = lines[index]
            stripped = line.strip()
            if entry_first is None:
                if not stripped:
                    continue
                if not (stripped == "-" or stripped.startswith("- ")):
                    fail(f"{path}:{index + 1}: expected a {keyword} entry, found: {stripped[:60]}")
                entry_first = index
            elif stripped == "-" or stripped.startswith("- "):
                fail(f"{path}:{index + 1}: entry starting at line {entry_first + 1} has no ';'")
            if self.closes(path, index, line):
                body = lines[entry_first:index + 1]
                name_tokens = tokenize(body[0])
                if len(name_tokens) < 2:
                    fail(f"{path}:{entry_first + 1}: entry without a name")
                self.entries.append(Entry(name_tokens[1], entry_first, index, body))
                entry_first = None
        if entry_first is not None:
            fail(f"{path}:{entry_first + 1}: entry not closed before END {keyword}")
        if len(self.entries) != self.count:
            fail(f"{path}: {keyword} says {self.count}, holds {len(self.entries)} entries")
        self.by_name = {}
        for entry in self.entries:
            if entry.name in self.by_name:
                fail(f"{path}: {keyword} has {entry.name} twice")
            self.by_name[entry.name] = entry

    @staticmethod
    def closes(path, index, line):
        if '"' in line:
            words = tokenize(line)
        elif ";" not in line:
            return False
        else:
            words = line.split()
        if ";" not in words:
            if any(";" in word for word in words if not word.startswith('"')):
                fail(f"{path}:{index + 1}: ';' joined to another word")
            return False
        if words.index(";") != len(words) - 1:
            fail(f"{path}:{index + 1}: text after ';'")
        return True


class DefFile:
    def __init__(self, path):
        self.path = path
        self.lines = read_text(path).splitlines(keepends=True)
        self.nets = Section(path, self.lines, "NETS")
        self.special = Section(path, self.lines, "SPECIALNETS")
        self.units = None
        for line in self.lines[:self.nets.start]:
            match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                self.units = int(match.group(1))
                break

    def block(self, keyword):
        header = re.compile(rf"^\s*{keyword}\s+\d+\s*;")
        footer = re.compile(rf"^\s*END\s+{keyword}\s*$")
        start = next((index for index, line in enumerate(self.lines) if header.match(line)), None)
        if start is None:
            return []
        for end in range(start + 1, len(self.lines)):
            if footer.match(self.lines[end]):
                return tokenize("".join(self.lines[start + 1:end]))
        fail(f"{self.path}: {keyword} section not closed")

    def rebuild(self, counts, removed, added):
        """Lines with entries removed, new entries put before a section's END and counts changed."""
        drop = set()
        for entry in removed:
            drop.update(range(entry.first, entry.last + 1))
        out = []
        for index, line in enumerate(self.lines):
            if index in drop:
                continue
            for section in (self.nets, self.special):
                if index == section.start:
                    line = re.sub(r"\d+", str(counts[section.keyword]), line, count=1)
                elif index == section.end:
                    out.extend(added.get(section.keyword, []))
            out.append(line)
        return "".join(out)


def pin_list(path, entry):
    words = entry.tokens()
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        try:
            close = words.index(")", index)
        except ValueError:
            fail(f"{path}: {entry.name}: pin list not closed")
        pins.append(tuple(words[index + 1:close]))
        index = close + 1
    if index >= len(words) or words[index] not in ("+", ";"):
        fail(f"{path}: {entry.name}: cannot read the pin list at '{words[index] if index < len(words) else ''}'")
    return pins, index


def read_names(path):
    names = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        name = line.strip()
        if not name:
            continue
        if len(name.split()) != 1:
            fail(f"{path}:{number}: one net name a line")
        names.append(name)
    if not names:
        fail(f"{path}: no net names")
    if len(set(names)) != len(names):
        fail(f"{path}: a net is listed twice")
    return names


# LEF LAYERS AND VIAS

class LefReader:
    def __init__(self, path):
        self.path = path
        self.words = [word for word in LEF_TOKEN.findall(read_text(path)) if not word.startswith("#")]
        self.index = 0

    def more(self):
        return self.index < len(self.words)

    def peek(self, offset=0):
        position = self.index + offset
        return self.words[position] if position < len(self.words) else None

    def statement(self):
        try:
            close = self.words.index(";", self.index)
        except ValueError:
            fail(f"{self.path}: statement not closed: {' '.join(self.words[self.index:self.index + 5])}")
        found = self.words[self.index:close]
        self.index = close + 1
        return found

    def skip_block(self, name):
        while self.index + 1 < len(self.words):
            if self.words[self.index] == "END" and self.words[self.index + 1] == name:
                self.index += 2
                return
            self.index += 1
        fail(f"{self.path}: block {name} not closed")

    def block(self, name):
        """Statements up to END name, for blocks without nested blocks."""
        found = []
        while self.more():
            if self.peek() == "END":
                if self.peek(1) != name:
                    fail(f"{self.path}: END {self.peek(1)} inside {name}")
                self.index += 2
                return found
            found.append(self.statement())
        fail(f"{self.path}: block {name} not closed")


class Technology:
    def __init__(self, lef_paths, units):
        self.units = units
        self.routing = []  # bottom to top
        self.widths = {}
        self.via_layers = {}
        self.rules = {}  # rule name: {layer: width}
        for path in lef_paths:
            self.read_lef(path)
        if not self.routing:
            fail("no routing layer in the LEF files")

    def to_units(self, path, text):
        try:
            value = Decimal(text) * self.units
        except InvalidOperation:
            fail(f"{path}: bad number {text}")
        if value != value.to_integral_value():
            fail(f"{path}: {text} um is not a whole number of DEF units")
        return int(value)

    def read_lef(self, path):
        lef = LefReader(path)
        while lef.more():
            word = lef.peek()
            if word == "LAYER":
                name = lef.peek(1)
                lef.index += 2
                self.add_layer(path, name, lef.block(name))
            elif word == "VIA":
                name = lef.peek(1)
                lef.index += 2
                while lef.peek() in ("DEFAULT", "Default", "GENERATED"):
                    lef.index += 1
                body = lef.block(name)
                layers = [s[1] for s in body if s[0] == "LAYER" and len(s) >= 2]
                layers += [w for s in body if s[0] == "LAYERS" for w in s[1:]]
                self.via_layers[name] = layers
            elif word == "NONDEFAULTRULE":
                name = lef.peek(1)
                lef.index += 2
                self.read_lef_rule(lef, name)
            elif word in ("VIARULE", "MACRO", "SITE"):
                name = lef.peek(1)
                lef.index += 2
                lef.skip_block(name)
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE", "IRDROP"):
                lef.index += 1
                lef.skip_block(word)
            elif word == "BEGINEXT":
                lef.index += 1
                lef.skip_block("EXT")
            elif word == "END":
                lef.index += 2
            else:
                lef.statement()

    def add_layer(self, path, name, body):
        kind = next((s[1] for s in body if s[0] == "TYPE" and len(s) == 2), None)
        if kind != "ROUTING":
            return
        if name not in self.routing:
            self.routing.append(name)
        for words in body:
            if words[0] == "WIDTH" and len(words) == 2:
                self.widths[name] = self.to_units(path, words[1])
            elif words[0] == "WIREEXTENSION":
                fail(f"{path}: layer {name} has WIREEXTENSION, which this tool does not model")

    def read_lef_rule(self, lef, rule):
        widths = {}
        while lef.more():
            word = lef.peek()
            if word == "END" and lef.peek(1) == rule:
                lef.index += 2
                self.rules[rule] = widths
                return
            if word == "LAYER":
                layer = lef.peek(1)
                lef.index += 2
                for words in lef.block(layer):
                    if words[0] == "WIDTH" and len(words) == 2:
                        widths[layer] = self.to_units(lef.path, words[1])
                    elif words[0] in ("WIREEXTENSION", "DIAGWIDTH"):
                        fail(f"{lef.path}: rule {rule} uses {words[0]} on {layer}, which this tool does not model")
            elif word == "VIA":
                name = lef.peek(1)
                lef.index += 2
                lef.skip_block(name)
            else:
                lef.statement()
        fail(f"{lef.path}: rule {rule} not closed")

    def add_def_vias(self, path, words):
        for name, body in def_items(path, words, "VIAS"):
            layers = []
            for position, word in enumerate(body):
                if word in ("RECT", "POLYGON") and body[position - 1] == "+":
                    layers.append(body[position + 1])
                elif word == "LAYERS" and body[position - 1] == "+":
                    layers.extend(body[position + 1:position + 4])
            if not layers:
                fail(f"{path}: via {name} has no layers")
            self.via_layers[name] = layers

    def add_def_rules(self, path, words):
        for name, body in def_items(path, words, "NONDEFAULTRULES"):
            widths = {}
            for position, word in enumerate(body):
                if word == "LAYER" and body[position - 1] == "+":
                    layer = body[position + 1]
                    if body[position + 2:position + 3] != ["WIDTH"]:
                        fail(f"{path}: rule {name} layer {layer} has no WIDTH")
                    widths[layer] = int(body[position + 3])
                elif word in ("WIREEXT", "DIAGWIDTH"):
                    fail(f"{path}: rule {name} uses {word}, which this tool does not model")
            self.rules[name] = widths

    def width(self, layer, rule):
        if layer not in self.routing:
            fail(f"unknown routing layer {layer}")
        if rule is not None:
            if rule not in self.rules:
                fail(f"nondefault rule {rule} is neither in the DEF nor in the LEF")
            if layer in self.rules[rule]:
                return self.rules[rule][layer]
        if layer not in self.widths:
            fail(f"layer {layer} has no WIDTH in the LEF")
        return self.widths[layer]

    def metals(self, via):
        if via not in self.via_layers:
            fail(f"unknown via {via}")
        metals = sorted({name for name in self.via_layers[via] if name in self.routing}, key=self.routing.index)
        if len(metals) != 2:
            fail(f"via {via} does not join two metals")
        return metals

    def lower_layer(self, via):
        return self.metals(via)[0]

    def other_layer(self, via, layer):
        metals = self.metals(via)
        if layer not in metals:
            fail(f"via {via} does not reach {layer}")
        return metals[1] if metals[0] == layer else metals[0]


def def_items(path, words, keyword):
    index = 0
    while index < len(words):
        if words[index] != "-" or index + 1 >= len(words):
            fail(f"{path}: {keyword}: unexpected '{words[index]}'")
        try:
            close = words.index(";", index)
        except ValueError:
            fail(f"{path}: {keyword}: {words[index + 1]} not closed")
        yield words[index + 1], words[index + 2:close]
        index = close + 1


# REGULAR WIRING TO SHAPES

def number(word, where):
    if not re.fullmatch(r"-?\d+", word):
        fail(f"{where}: expected an integer, found '{word}'")
    return int(word)


def statement_shapes(technology, rule, words, where):
    """Rectangles and vias of one routing statement, as the regular wiring draws them."""
    shapes = []
    if not words:
        fail(f"{where}: empty routing statement")
    layer = words[0]
    if layer not in technology.routing:
        fail(f"{where}: unknown routing layer {layer}")
    index = 1
    if index < len(words) and words[index] == "TAPER":
        rule = None
        index += 1
    elif index < len(words) and words[index] == "TAPERRULE":
        rule = words[index + 1]
        index += 2
    if index < len(words) and words[index] in ("STYLE", "MASK", "VIRTUAL"):
        fail(f"{where}: {words[index]} is not supported")
    point = None  # x, y, extension or None for half the width

    def read_point():
        nonlocal index
        if words[index + 3:index + 4] == [")"]:
            body, index = words[index + 1:index + 3], index + 4
        elif words[index + 4:index + 5] == [")"]:
            body, index = words[index + 1:index + 4], index + 5
        else:
            fail(f"{where}: cannot read point {' '.join(words[index:index + 5])}")
        if point is None and "*" in body[:2]:
            fail(f"{where}: '*' in the first point")
        x = point[0] if body[0] == "*" else number(body[0], where)
        y = point[1] if body[1] == "*" else number(body[1], where)
        extension = number(body[2], where) if len(body) == 3 else None
        return x, y, extension

    while index < len(words):
        word = words[index]
        if word == "(":
            following = read_point()
            if point is not None:
                shapes.append(segment(technology.width(layer, rule), layer, point, following, where))
            point = following
        elif word == "RECT":
            if point is None or words[index + 1] != "(" or words[index + 6:index + 7] != [")"]:
                fail(f"{where}: cannot read RECT {' '.join(words[index:index + 7])}")
            dx1, dy1, dx2, dy2 = (number(w, where) for w in words[index + 2:index + 6])
            shapes.append(("RECT", layer, point[0] + min(dx1, dx2), point[1] + min(dy1, dy2),
                           point[0] + max(dx1, dx2), point[1] + max(dy1, dy2)))
            index += 7
        elif word in technology.via_layers:
            if point is None:
                fail(f"{where}: via {word} before any point")
            if words[index + 1:index + 2] and words[index + 1] in ORIENTS:
                fail(f"{where}: rotated via {word} {words[index + 1]} is not supported")
            shapes.append(("VIA", word, point[0], point[1]))
            layer = technology.other_layer(word, layer)
            index += 1
        else:
            fail(f"{where}: cannot read '{word}' in: {' '.join(words)}")
    if not shapes:
        fail(f"{where}: statement draws no metal: {' '.join(words)}")
    return shapes


def segment(width, layer, start, end, where):
    if width % 2:
        fail(f"{where}: odd width {width} on {layer}")
    half = width // 2
    (x1, y1, e1), (x2, y2, e2) = start, end
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if (x1, y1) == (x2, y2):
        fail(f"{where}: zero-length segment at ( {x1} {y1} ) on {layer}")
    if y1 == y2:
        if x1 > x2:
            (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
        return ("RECT", layer, x1 - e1, y1 - half, x2 + e2, y1 + half)
    if x1 == x2:
        if y1 > y2:
            (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
        return ("RECT", layer, x1 - half, y1 - e1, x1 + half, y2 + e2)
    fail(f"{where}: diagonal segment on {layer}")


def net_wiring(path, technology, entry):
    """Pin list text, USE value and shapes of a regular net entry."""
    where = f"{path}: net {entry.name}"
    words = entry.tokens()
    pins, index = pin_list(path, entry)
    use = None
    rule = None
    statements = []
    while index < len(words) - 1:
        if words[index] != "+":
            fail(f"{where}: cannot read '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "USE":
            use = words[index]
            index += 1
        elif keyword == "NONDEFAULTRULE":
            rule = words[index]
            index += 1
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            current = []
            while words[index] not in ("+", ";"):
                if words[index] == "NEW":
                    statements.append(current)
                    current = []
                else:
                    current.append(words[index])
                index += 1
            statements.append(current)
        else:
            fail(f"{where}: net attribute + {keyword} is not supported")
    if not statements:
        fail(f"{where}: has no wiring")
    shapes = []
    for position, statement in enumerate(statements, 1):
        label = f"{where}, statement {position}"
        try:
            shapes.extend(statement_shapes(technology, rule, statement, label))
        except IndexError:
            fail(f"{label}: statement ends early: {' '.join(statement)}")
    pin_text = " ".join(" ".join(("(",) + pin + (")",)) for pin in pins)
    return pin_text, use, shapes


def special_entry(technology, name, pin_text, use, shapes, newline):
    head = f"    - {name}"
    if pin_text:
        head += " " + pin_text
    if use is not None:
        head += f" + USE {use}"
    lines = [head + newline]
    for shape in shapes:
        if shape[0] == "RECT":
            _, layer, x1, y1, x2, y2 = shape
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" + newline)

    # The reader refuses "+ VIA" in a special net, so each via is a zero-width path point on
    # its lower metal, which places the via at the point as "+ VIA" would.
    vias = [shape for shape in shapes if shape[0] == "VIA"]
    for position, (_, via, x, y) in enumerate(vias):
        lead = "      + ROUTED" if position == 0 else "      NEW"
        lines.append(f"{lead} {technology.lower_layer(via)} 0 ( {x} {y} ) {via}" + newline)
    lines[-1] = lines[-1][:-len(newline)] + " ;" + newline
    return lines


# COMMANDS

def command_nets(arguments):
    design = DefFile(arguments.def_file)
    held = []
    outputs = set()
    counts = {"controller": 0, "clk_mc_spine_": 0, "clk_mc_leaf_": 0}
    for entry in design.nets.entries:
        pins, _ = pin_list(design.path, entry)
        for pin in pins:
            if len(pin) < 2:
                continue
            instance, terminal = pin[0], pin[1]
            if (instance, terminal) == OCC_DRIVER:
                kind = "controller"
            elif instance.startswith(HELD_PREFIXES) and terminal == "Y":
                kind = "clk_mc_spine_" if instance.startswith("clk_mc_spine_") else "clk_mc_leaf_"
            else:
                continue
            if instance in outputs:
                fail(f"{design.path}: {instance} {terminal} drives two nets")
            outputs.add(instance)
            if entry.name not in held:
                held.append(entry.name)
                counts[kind] += 1

    # every spine and leaf buffer must drive a held net
    words = design.block("COMPONENTS")
    buffers = 0
    for name, body in def_items(design.path, words, "COMPONENTS"):
        if not name.startswith(HELD_PREFIXES):
            continue
        buffers += 1
        if not body or not BUFFER_MASTERS.match(body[0]):
            fail(f"{design.path}: {name} is a {body[0] if body else '?'}, not a buffer with output Y")
        if name not in outputs:
            fail(f"{design.path}: {name} drives no net")

    if counts["controller"] != 1:
        fail(f"{design.path}: no net driven by {' '.join(OCC_DRIVER)}")
    if counts["clk_mc_leaf_"] == 0:
        fail(f"{design.path}: no clk_mc_leaf_* net found")
    if len(held) < MIN_HELD:
        fail(f"{design.path}: only {len(held)} held nets found, at least {MIN_HELD} expected")
    write_text(arguments.out, "".join(name + "\n" for name in held))
    print(f"held nets: {len(held)} ({counts['controller']} controller, {counts['clk_mc_spine_']} spine, "
          f"{counts['clk_mc_leaf_']} leaf) from {buffers} spine and leaf buffers, written to {arguments.out}")


def lef_files(arguments):
    if arguments.lef:
        return arguments.lef
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    return [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]


def command_special(arguments):
    design = DefFile(arguments.def_file)
    names = read_names(arguments.nets)
    if design.units is None:
        fail(f"{design.path}: no UNITS DISTANCE MICRONS")
    technology = Technology(lef_files(arguments), design.units)
    technology.add_def_vias(design.path, design.block("VIAS"))
    technology.add_def_rules(design.path, design.block("NONDEFAULTRULES"))

    newline = "\r\n" if design.lines[0].endswith("\r\n") else "\n"
    moved = []
    added = []
    rectangles = vias = 0
    for name in names:
        if name in design.special.by_name:
            fail(f"{design.path}: {name} is already a special net")
        entry = design.nets.by_name.get(name)
        if entry is None:
            fail(f"{design.path}: {name} is not in NETS")
        pin_text, use, shapes = net_wiring(design.path, technology, entry)
        moved.append(entry)
        added.extend(special_entry(technology, name, pin_text, use, shapes, newline))
        rectangles += sum(1 for shape in shapes if shape[0] == "RECT")
        vias += sum(1 for shape in shapes if shape[0] == "VIA")

    counts = {"NETS": design.nets.count - len(moved), "SPECIALNETS": design.special.count + len(moved)}
    write_text(arguments.out, design.rebuild(counts, moved, {"SPECIALNETS": added}))
    print(f"{len(moved)} nets made special: {rectangles} rectangles, {vias} vias; "
          f"NETS {counts['NETS']}, SPECIALNETS {counts['SPECIALNETS']}, written to {arguments.out}")


def command_splice(arguments):
    routed = DefFile(arguments.routed)
    held = DefFile(arguments.held)
    names = read_names(arguments.nets)
    removed = []
    restored = []
    for name in names:
        original = held.nets.by_name.get(name)
        if original is None:
            fail(f"{held.path}: {name} is not in NETS")
        special = routed.special.by_name.get(name)
        if special is None:
            fail(f"{routed.path}: {name} is not in SPECIALNETS")
        if name in routed.nets.by_name:
            fail(f"{routed.path}: {name} is in NETS as well")
        routed_pins = sorted(pin_list(routed.path, special)[0])
        held_pins = sorted(pin_list(held.path, original)[0])
        if routed_pins != held_pins:
            lost = [" ".join(pin) for pin in held_pins if pin not in routed_pins]
            gained = [" ".join(pin) for pin in routed_pins if pin not in held_pins]
            fail(f"{name}: pins differ between {routed.path} and {held.path}"
                 f" (lost: {', '.join(lost[:3]) or 'none'}; gained: {', '.join(gained[:3]) or 'none'})")
        removed.append(special)
        restored.append(original.text)

    counts = {"NETS": routed.nets.count + len(restored), "SPECIALNETS": routed.special.count - len(removed)}
    write_text(arguments.out, routed.rebuild(counts, removed, {"NETS": restored}))
    print(f"{len(restored)} nets restored from {held.path}; NETS {counts['NETS']}, "
          f"SPECIALNETS {counts['SPECIALNETS']}, written to {arguments.out}")


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"held_wires: {message}", file=sys.stderr)
        sys.exit(1)


def main():
    parser = Parser(prog="held_wires.py")
    commands = parser.add_subparsers(dest="command", required=True, parser_class=Parser)

    nets = commands.add_parser("nets", help="list the held clk_mc nets of a DEF")
    nets.add_argument("--def", dest="def_file", required=True)
    nets.add_argument("--out", required=True)
    nets.set_defaults(run=command_nets)

    special = commands.add_parser("special", help="turn the held nets into special nets of the same metal")
    special.add_argument("--def", dest="def_file", required=True)
    special.add_argument("--nets", required=True)
    special.add_argument("--out", required=True)
    special.add_argument("--lef", action="append", help="technology LEF (default: the ASAP7 tech LEF in PLATFORM_DIR)")
    special.set_defaults(run=command_special)

    splice = commands.add_parser("splice", help="put the held nets' original wiring back into a routed DEF")
    splice.add_argument("--routed", required=True)
    splice.add_argument("--held", required=True)
    splice.add_argument("--nets", required=True)
    splice.add_argument("--out", required=True)
    splice.set_defaults(run=command_splice)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except HeldError as error:
        print(f"held_wires: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
