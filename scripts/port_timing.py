#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
WORST_PATHS = 5

GROUPS = (
    ("snoop_*", re.compile(r"^snoop_")),
    ("rank0_rd_*", re.compile(r"^rank0_rd_")),
    ("rank1_rd_*", re.compile(r"^rank1_rd_")),
    ("rank0_wr_*", re.compile(r"^rank0_wr_")),
    ("rank1_wr_*", re.compile(r"^rank1_wr_")),
    ("accel_*", re.compile(r"^accel_")),
    ("reg_*", re.compile(r"^reg_")),
    ("scan and test", re.compile(r"^(scan_in|scan_out|scan_en|test_mode|capture_trigger)")),
    ("rst_*_n", re.compile(r"^rst_\w+_n$")),
)

# Row types of sta.tsv and the least number of fields each one has.
ROW_FIELDS = {
    "call": 3, "cell": 3, "cell_arc": 6, "clock": 3, "end": 1, "loaded": 2, "macro_pin": 2,
    "nearest": 2, "port": 6, "reference": 4, "register": 5, "sink": 4, "slack": 7, "sdc": 2,
    "width": 3, "worst": 3, "warning": 2, "included": 2, "unannotated": 2, "no_view": 2,
    "pin_latency": 1, "derived": 2, "pad": 3, "diode": 2,
}


class ReportError(Exception):
    pass


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.search(port):
            return name
    return None


def tcl_words(text):
    return [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", text)]


# TIMER FACTS
class Facts:
    def __init__(self, path):
        self.path = path
        self.ports = {}           # name: (direction, constant, meets something inside)
        self.slacks = {"max": [], "min": []}
        self.hold_free = set()    # ports under set_false_path -hold
        self.arcs = collections.defaultdict(list)
        if not path.is_file():
            raise ReportError(f"{path}: missing")
        ended = False
        with path.open() as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind not in ROW_FIELDS or len(fields) < ROW_FIELDS[kind]:
                    raise ReportError(f"{path}:{number}: cannot parse: {line.strip()[:120]}")
                if ended:
                    raise ReportError(f"{path}:{number}: rows after the end row")
                try:
                    self.read_row(kind, fields)
                except ValueError:
                    raise ReportError(f"{path}:{number}: cannot parse: {line.strip()[:120]}")
                ended = kind == "end"
        if not ended:
            raise ReportError(f"{path}: no end row, the file is cut short")
        if not self.ports or not self.slacks["max"]:
            raise ReportError(f"{path}: no port or slack rows")

    def read_row(self, kind, fields):
        if kind == "slack":
            side, role, at_port, slack, end, start = fields[1:7]
            if side not in self.slacks or at_port not in ("0", "1"):
                raise ValueError(side)
            self.slacks[side].append((float(slack), end, start, role, at_port == "1"))
        elif kind == "port":
            name, direction, tied, constant, clock = fields[1:6]
            if direction not in ("input", "output") or constant not in ("0", "1"):
                raise ValueError(direction)
            self.ports[name] = (direction, constant == "1" or tied == "1", clock == "1", len(fields) > 6)
        elif kind == "cell_arc":
            cell, role, source, target = fields[1:5]
            self.arcs[cell].append((role, source, target))
        elif kind == "sdc" and fields[1] == "set_false_path" and "-hold" in fields:
            for option in ("-from", "-to"):
                if option in fields:
                    for word in tcl_words(fields[fields.index(option) + 1]):
                        if word.startswith("ports:"):
                            self.hold_free.add(word[len("ports:"):])


# NETLIST
# Only the structure is read: which pins each port reaches through buffers and logic before a
# register or macro. The timer's own cell arcs from sta.tsv give the cells' directions.
class Netlist:
    def __init__(self, path, arcs, ports):
        if not path.is_file():
            raise ReportError(f"{path}: missing")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        self.alias = {}
        self.loads = collections.defaultdict(list)    # net: [(instance, pin)]
        self.outputs = {}                             # (instance, pin): net
        self.combinational = collections.defaultdict(set)
        self.checked = collections.defaultdict(set)
        self.widths = collections.defaultdict(dict)
        self.driven = set()                           # (cell, output pin)
        for cell, cell_arcs in arcs.items():
            for role, source, target in cell_arcs:
                if role == "combinational":
                    self.combinational[(cell, source)].add(target)
                elif role == "setup":
                    self.checked[cell].add(target)
                if role in ("combinational", "Reg Clk to Q"):
                    self.driven.add((cell, target))
                for pin in (source, target):
                    bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
                    if bus:
                        width = self.widths[cell].get(bus.group(1), 0)
                        self.widths[cell][bus.group(1)] = max(width, int(bus.group(2)) + 1)
        self.cells = {}
        for statement in text.split(";"):
            self.read_statement(statement.strip(), arcs, path)

        loads = collections.defaultdict(list)
        for net, pins in self.loads.items():
            loads[self.net(net)].extend(pins)
        self.loads = loads
        self.outputs = {key: self.net(net) for key, net in self.outputs.items()}
        self.ports = {self.net(name): name for name in ports}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def read_statement(self, statement, arcs, path):
        if not statement or re.match(r"^(module|input|output|wire|endmodule)\b", statement):
            return
        assign = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            self.alias[assign.group(1)] = assign.group(2)
            return
        if statement.startswith("assign"):
            raise ReportError(f"{path}: cannot parse: {statement[:120]}")
        head = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not head:
            raise ReportError(f"{path}: cannot parse: {statement[:120]}")
        cell, instance, body = head.group(1), head.group(2).lstrip("\\"), head.group(3)
        if cell not in arcs:
            return
        self.cells[instance] = cell
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            if value.startswith("{"):
                parts = [part.strip() for part in value[1:-1].split(",")]
                width = self.widths[cell].get(pin, len(parts))
                bits = [(f"{pin}[{width - 1 - index}]", part) for index, part in enumerate(parts)]
            else:
                bits = [(pin, value)]
            for name, net in bits:
                if not net:
                    continue
                net = net.lstrip("\\")
                if (cell, name) in self.driven:
                    self.outputs[(instance, name)] = net
                else:
                    self.loads[net].append((instance, name))

    # Endpoints (register and macro data pins, output ports) that an input port reaches.
    def endpoints(self, port):
        found, seen, waiting = set(), set(), [self.net(port)]
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net, port) != port:
                found.add(self.ports[net])
            for instance, pin in self.loads.get(net, ()):
                cell = self.cells[instance]
                if pin in self.checked[cell]:
                    found.add(f"{instance}/{pin}")
                for target in self.combinational.get((cell, pin), ()):
                    if (instance, target) in self.outputs:
                        waiting.append(self.outputs[(instance, target)])
        return found


# PATH REPORTS
PIN_LINE = re.compile(r"^(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?$")
ITEM_LINE = re.compile(r"^([-\d.]+)\s+([-\d.]+)\s+(?:[\^v]\s+)?(.+)$")
TOTAL_LINE = re.compile(r"^([-\d.]+)\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(r"^([-\d.]+)\s+slack \((MET|VIOLATED)\)$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?:\s+\((.*)\))?$")
CLOCKED = re.compile(r"^\((.*)\)$")
ITEMS = ("clock ", "clock source latency", "clock network delay", "input external delay",
         "output external delay", "clock uncertainty", "clock reconvergence pessimism",
         "library setup time", "library hold time", "max_delay", "min_delay", "time borrowed")


def read_paths(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    paths, current, section, pending = [], None, None, None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if not line or re.match(r"^\[WARNING STA-\d+\]", line) or re.match(r"^-+$", line):
            continue
        point = POINT.match(line)
        if point:
            key = point.group(1).lower()
            if key == "startpoint":
                if current:
                    raise ReportError(f"{where}: path without a slack line")
                current = {"lines": [], "required": [], "line": number}
                section = "arrival"
            elif not current or "start" not in current:
                raise ReportError(f"{where}: endpoint without a startpoint")
            current["start" if key == "startpoint" else "end"] = point.group(2)
            kind = "start_kind" if key == "startpoint" else "end_kind"
            current[kind] = point.group(3)
            pending = None if point.group(3) else kind
            continue
        if not current:
            raise ReportError(f"{where}: cannot parse: {line[:120]}")
        clocked = CLOCKED.match(line)
        if clocked and pending:
            current[pending] = clocked.group(1)
            pending = None
            continue
        if line.startswith("Path Group: "):
            current["group"] = line[len("Path Group: "):]
            continue
        if line.startswith("Path Type: "):
            current["type"] = line[len("Path Type: "):]
            continue
        if line.split() == ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]:
            continue
        total = TOTAL_LINE.match(line)
        if total:
            if total.group(2) == "data arrival time" and section == "arrival":
                current["arrival"] = float(total.group(1))
                section = "required"
            elif total.group(2) == "data required time" and section in ("required", "summary"):
                current["required_time"] = float(total.group(1))
                section = "summary"
            elif total.group(2) == "data arrival time" and section == "summary":
                pass
            else:
                raise ReportError(f"{where}: {total.group(2)} out of place")
            continue
        slack = SLACK_LINE.match(line)
        if slack:
            current["slack"] = float(slack.group(1))
            for key in ("start", "end", "start_kind", "end_kind", "group", "type", "arrival", "required_time"):
                if current.get(key) is None:
                    raise ReportError(f"{path}:{current['line']}: path without {key.replace('_', ' ')}")
            if current["type"] not in ("max", "min"):
                raise ReportError(f"{path}:{current['line']}: path type {current['type']}")
            paths.append(current)
            current = None
            continue
        target = "lines" if section == "arrival" else "required"
        pin = PIN_LINE.match(line)
        if pin and section in ("arrival", "required"):
            fanout, _, _, delay, time, edge, name, cell = pin.groups()
            current[target].append({"pin": name, "cell": cell, "delay": float(delay), "time": float(time),
                                    "output": fanout is not None and cell not in ("in", "out")})
            continue
        item = ITEM_LINE.match(line)
        if item and section in ("arrival", "required") and item.group(3).startswith(ITEMS):
            current[target].append({"item": item.group(3), "delay": float(item.group(1)), "time": float(item.group(2))})
            continue
        raise ReportError(f"{where}: cannot parse: {line[:120]}")
    if current:
        raise ReportError(f"{path}: last path without a slack line")
    return paths


def count(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def clock_of(kind):
    match = re.search(r"clocked by (\S+)", kind)
    return match.group(1) if match else "none"


def instance_of(point):
    return point.rsplit("/", 1)[0] if "/" in point else point


# Clock edge and the clock's arrival at the register (or, for a port, at the reference pin that
# its delay counts from).
def clock_arrival(lines, point, external):
    edge = next((line["time"] for line in lines if re.match(r"^clock \S+ \((rise|fall) edge\)$", line.get("item", ""))), None)
    for index, line in enumerate(lines):
        if line.get("item") == external:
            return edge, (lines[index - 1]["time"] if index else None)
        if line.get("pin", "").startswith(point + "/"):
            return edge, line["time"]
    return edge, None


# Splits a path into its clock and data parts and names the term that limits it.
def explain(path):
    arrival, required = path["lines"], path["required"]
    start, end = path["start"], path["end"]

    launch_edge, launch_at = clock_arrival(arrival, start, "input external delay")
    capture_edge, capture_at = clock_arrival(required, end, "output external delay")
    items = {line["item"]: line["delay"] for line in arrival + required if "item" in line}
    skew = None
    if None not in (launch_edge, launch_at, capture_edge, capture_at):
        skew = (capture_at - capture_edge) - (launch_at - launch_edge) + items.get("clock reconvergence pessimism", 0.0)

    data = [line for line in arrival if "pin" in line]
    begin = next((index for index, line in enumerate(data)
                  if line["pin"] == start or (line["pin"].startswith(start + "/") and line["output"])), None)
    if begin is None:
        raise ReportError(f"path from {start}: no data line at its startpoint")
    data = data[begin:]
    cells = [line for line in data[1:] if line["output"]]
    wires = [line for line in data if not line["output"]]
    data_delay = data[-1]["time"] - data[0]["time"] + data[0]["delay"]
    worst_cell = max(cells, key=lambda line: line["delay"]) if cells else None
    worst_wire = max(wires, key=lambda line: line["delay"]) if wires else None

    budget = items.get("input external delay") or items.get("output external delay")
    bound = items.get("max_delay", items.get("min_delay"))
    if path["type"] == "max":
        terms = []
        if bound is not None:
            terms.append(f"path bound {bound * 1000:.0f} ps")
        if budget:
            terms.append(f"port budget {abs(budget) * 1000:.0f} ps")
        if not terms and skew is not None and -skew > 0.1 * data_delay:
            terms.append("clock skew")
        if not terms:
            terms.append(f"data path, {count(len(cells), 'cell')}")
        limit = ", ".join(terms)
    elif "input external delay" in items:
        limit = "port hold at zero input delay"
    elif skew is not None and skew > 0.5 * data_delay:
        limit = "clock skew"
    elif cells:
        limit = f"short data path, {count(len(cells), 'cell')}"
    else:
        limit = "clock-to-output alone, no logic"
    return {
        "launch": clock_of(path["start_kind"]), "capture": clock_of(path["end_kind"]),
        "skew": skew, "data": data_delay, "cell": worst_cell, "wire": worst_wire, "limit": limit,
    }


# GROUP WORST
def port_worst(facts, netlist, mode, corner, side):
    rows = facts.slacks[side]
    row_of = {}
    for slack, end, start, role, at_port in rows:
        if end not in row_of or slack < row_of[end][0]:
            row_of[end] = (slack, start)
    results = {}
    for name, _ in GROUPS:
        members = [port for port, (direction, *_rest) in facts.ports.items() if group_of(port) == name]
        timed = []
        reasons = set()
        for port in members:
            direction, constant, clock, connected = facts.ports[port]
            if clock:
                continue
            if not connected:
                reasons.add("not connected")
            elif constant:
                reasons.add("constant")
            elif side == "min" and port in facts.hold_free:
                reasons.add("false path")
            else:
                timed.append(port)
        inputs = {port for port in timed if facts.ports[port][0] == "input"}
        outputs = {port for port in timed if facts.ports[port][0] == "output"}
        found = [row for row in rows if row[2] in inputs or row[1] in outputs]
        if not timed:
            results[name] = {"reason": ", ".join(sorted(reasons)) or "no port"}
            continue
        worst = min(found, key=lambda row: row[0]) if found else None

        # A port's path shows in sta.tsv only where it is its endpoint's worst. An endpoint that
        # the group reaches but whose row starts elsewhere hides the group's path to it, which is
        # no worse than that row. The group's worst stands only if no such row is below it.
        hidden = []
        for port in sorted(inputs):
            for endpoint in sorted(netlist.endpoints(port)):
                if endpoint not in row_of:
                    continue
                slack, start = row_of[endpoint]
                if start not in inputs and (worst is None or slack < worst[0]):
                    hidden.append(f"{port} reaches {endpoint}, whose row starts at {start} with {slack * 1000:.1f} ps")
        if hidden:
            results[name] = {"hidden": f"{mode}:{name}",
                             "why": f"{side} at {corner}, hidden at {count(len(hidden), 'endpoint')}, for example {hidden[0]}"}
            continue
        if worst is None:
            raise ReportError(f"{mode}/{corner} {side}: no row for any timed port of {name}")
        results[name] = {"slack": worst[0], "end": worst[1], "start": worst[2]}
    return results


# TABLES
def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def literal(name):
    return f"``{name}``" if name else ""


def ps(value):
    return "" if value is None else f"{value * 1000:.1f}"


def strip_pin(name):
    return instance_of(name) if "/" in name else name


def main():
    parser = argparse.ArgumentParser(description="Port group slacks and worst paths from sign-off's timing reports.")
    parser.add_argument("timing", type=pathlib.Path, help="sign-off's timing folder, for example build/signoff/timing")
    parser.add_argument("--netlist", type=pathlib.Path, help="the timed netlist (default: ../layout/final.v beside the folder)")
    parser.add_argument("--run", default="", help="run name for the table titles")
    parser.add_argument("--hidden", action="append", default=[], metavar="MODE:GROUP",
                        help="a group (in one mode, or in every mode) whose worst path the reports do not hold, "
                             "shown without a figure")
    args = parser.parse_args()

    try:
        for mode in MODES:
            for corner in CORNERS:
                folder = args.timing / mode / corner
                if not folder.is_dir():
                    raise ReportError(f"{folder}: missing mode or corner")
        netlist_path = args.netlist or args.timing.parent / "layout" / "final.v"
        label = f" ({args.run})" if args.run else ""
        out = []

        # PORT GROUPS
        netlist = None
        hidden = {}
        for mode in MODES:
            rows = []
            for corner in CORNERS:
                facts = Facts(args.timing / mode / corner / "sta.tsv")
                unknown = sorted(port for port, value in facts.ports.items() if group_of(port) is None and not value[2])
                if unknown:
                    raise ReportError(f"{facts.path}: ports in no group: {', '.join(unknown[:5])}")
                if netlist is None:
                    netlist = Netlist(netlist_path, facts.arcs, facts.ports)
                setup = port_worst(facts, netlist, mode, corner, "max")
                hold = port_worst(facts, netlist, mode, corner, "min")
                for name, _ in GROUPS:
                    row = [literal(name) if "*" in name else name, corner]
                    for result in (setup[name], hold[name]):
                        if "reason" in result:
                            row += [result["reason"], "", ""]
                            continue
                        if "hidden" in result:
                            hidden.setdefault(result["hidden"], []).append(result["why"])
                            row += ["not in the reports", "", ""]
                            continue
                        from_port = group_of(result["start"]) == name
                        port, far = (result["start"], result["end"]) if from_port else (result["end"], result["start"])
                        far_end = literal(strip_pin(far)) + (" (port)" if far in facts.ports else "")
                        row += [ps(result["slack"]), literal(port), far_end]
                    rows.append(row)
            out.append(list_table(
                f"Port groups in {mode} mode{label}, worst slack (ps)",
                ["Group", "Corner", "Setup", "Port", "Far register", "Hold", "Port", "Far register"],
                rows, [10, 6, 7, 14, 26, 7, 14, 26]))

        # PORTS LEFT OUT
        facts = Facts(args.timing / MODES[0] / CORNERS[0] / "sta.tsv")
        buses = collections.defaultdict(list)
        for port, (direction, constant, clock, connected) in facts.ports.items():
            reason = "clock" if clock else None if connected else "not connected inside"
            if reason:
                bus = re.match(r"^(\w+)\[(\d+)\]$", port)
                buses[(bus.group(1) if bus else port, reason)].append(int(bus.group(2)) if bus else None)
        rows = []
        for (name, reason), bits in sorted(buses.items(), key=lambda item: (item[0][1], item[0][0])):
            bits = [bit for bit in bits if bit is not None]
            rows.append([literal(f"{name}[{max(bits)}:{min(bits)}]" if bits else name), reason])
        out.append(list_table(f"Ports without data timing{label}", ["Ports", "Reason"], rows, [20, 30]))

        # HIDDEN WORST PATHS
        # A cell whose worst path no report holds fails the run unless it is named with --hidden,
        # and a name that no longer matches fails as well, so that the allowance cannot go stale.
        for key, messages in sorted(hidden.items()):
            for message in messages:
                print(f"port timing: {key}: {message}", file=sys.stderr)
        def allowed(key):
            return key in args.hidden or key.split(":", 1)[1] in args.hidden
        unexpected = sorted(key for key in hidden if not allowed(key))
        stale = sorted(name for name in args.hidden
                       if not any(name in (key, key.split(":", 1)[1]) for key in hidden))
        if unexpected:
            raise ReportError(f"worst path not in the reports for {', '.join(unexpected)}")
        if stale:
            raise ReportError(f"--hidden {', '.join(stale)}: the reports hold this worst path")

        # WORST PATHS
        for mode in MODES:
            for side, corner, report in (("max", "SS", "setup.rpt"), ("min", "FF", "hold.rpt")):
                paths = sorted(read_paths(args.timing / mode / corner / report), key=lambda path: path["slack"])
                if len(paths) < WORST_PATHS:
                    raise ReportError(f"{mode}/{corner}/{report}: fewer than {WORST_PATHS} paths")
                rows = []
                for path in paths[:WORST_PATHS]:
                    parts = explain(path)
                    cell, wire = parts["cell"], parts["wire"]
                    rows.append([
                        literal(path["start"]), literal(path["end"]), parts["launch"], parts["capture"],
                        ps(path["slack"]), ps(parts["data"]),
                        f"{literal(strip_pin(cell['pin']))} ({cell['cell']}) {ps(cell['delay'])}" if cell else "",
                        ps(wire["delay"]) if wire else "", ps(parts["skew"]), parts["limit"]])
                word = "setup" if side == "max" else "hold"
                out.append(list_table(
                    f"Worst {word} paths in {mode} mode at {corner}{label}, times in ps",
                    ["Start", "End", "Launch", "Capture", "Slack", "Data path", "Largest cell", "Largest wire",
                     "Skew", "Limit"],
                    rows, [18, 18, 6, 6, 6, 6, 18, 6, 6, 10]))
    except ReportError as error:
        print(f"PORT TIMING FAIL: {error}", file=sys.stderr)
        return 1
    sys.stdout.write("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
