import argparse
import bisect
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

MODES = ["func", "shift", "capture"]
CORNERS = {"slow": "SS", "fast": "FF"}
UNMATCHED = re.compile(r"\[WARNING STA-[0-9]+\] .*(not found|does nothing)")

# Liberty rounds to 0.01 ps, and an output's model is looked up at the port's own pin capacitance
# where the flat block sees its extracted wire, which moved late arcs by up to 0.7 ps. The model
# comes from the layout tool's timer and the flat block is timed in OpenROAD, and the two read the
# reset path of rst_mc_n in the test modes apart, the model always the slower (0.41% on r19,
# 0.89% on r20). A model that is slower than the block only costs the level above margin, so
# that side is allowed 2%, and a faster one only the rounding's 0.5%. The share is taken of the
# path's whole delay, that is of data and clock latency for a setup or hold arc, since the arc is
# their difference.
TOLERANCE_PS = 1.0
TOLERANCE_SHARE = 0.005
PESSIMISM_SHARE = 0.02


class CheckError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokenize(text, name):
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckError(f"{name}: line {text.count(chr(10), 0, position) + 1} does not parse")
            return tokens
        comment, string, punct, continued, word = match.groups()
        at = match.start(match.lastindex)
        if string is not None:
            tokens.append(("word", string[1:-1], at))
        elif punct is not None:
            tokens.append((punct, punct, at))
        elif word is not None:
            tokens.append(("word", word, at))
        position = match.end()


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = tokenize(text, path)
    index = 0

    def line(at):
        return text.count("\n", 0, tokens[at][2]) + 1 if at < len(tokens) else "end"

    def expect(kind):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != kind:
            raise CheckError(f"{path}: line {line(index)} does not parse")
        index += 1
        return tokens[index - 1]

    def statement(parent):
        nonlocal index
        name = expect("word")[1]
        if tokens[index][0] == ":":
            index += 1
            value = []
            while tokens[index][0] != ";":
                value.append(expect("word")[1])
            index += 1
            parent.attrs[name] = " ".join(value)
            return
        expect("(")
        args = []
        while tokens[index][0] != ")":
            if tokens[index][0] == ",":
                index += 1
                continue
            args.append(expect("word")[1])
        index += 1
        if tokens[index][0] == ";":
            index += 1
            parent.complex.setdefault(name, []).append(args)
            return
        expect("{")
        group = Group(name, args)
        while tokens[index][0] != "}":
            statement(group)
        index += 1
        parent.groups.append(group)

    root = Group("root", [])
    statement(root)
    if index != len(tokens):
        raise CheckError(f"{path}: line {line(index)} does not parse")
    if not root.groups or root.groups[0].kind != "library":
        raise CheckError(f"{path}: no library group")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    slot = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[slot], axis[slot + 1]
    share = (point - low) / (high - low)
    return values[slot] + share * (values[slot + 1] - values[slot])


def table_value(library, table, point):
    """The table at a point given by variable name, interpolated linearly on each axis."""
    template = library["templates"].get(table.args[0]) if table.args else None
    if template is None:
        raise CheckError(f"table of unknown template {table.args}")
    axes = []
    for number in (1, 2):
        variable = template.attrs.get(f"variable_{number}")
        if variable is None:
            break
        index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        axes.append((variable, numbers(index[0][0])))
    rows = [numbers(row) for row in table.complex["values"][0]]
    for variable, _ in axes:
        if variable not in point:
            raise CheckError(f"no value for the table variable {variable}")
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], point[axes[0][0]])
    column = [interpolate(axes[1][1], row, point[axes[1][0]]) for row in rows]
    return interpolate(axes[0][1], column, point[axes[0][0]])


def load_model(path, cell_name):
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = [group for group in library.children("cell") if group.args == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no single cell {cell_name}")
    pins = {}
    for group in cells[0].groups:
        members = [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []
        for pin in members:
            pins[pin.args[0]] = pin
    return {"templates": templates, "pins": pins}


def combinational_sources(model, port):
    return {timing.attrs.get("related_pin") for timing in model["pins"][port].children("timing")
            if timing.attrs.get("timing_type") == "combinational"}


def model_arcs(model, port):
    """{(clock, kind, transition): ps} at zero slew on every pin and no load beyond the port."""
    pin = model["pins"].get(port)
    if pin is None:
        raise CheckError(f"the model has no pin {port}")
    arcs = {}
    capacitance = float(pin.attrs.get("capacitance", "0"))
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": capacitance}
    for timing in pin.children("timing"):
        clock = timing.attrs.get("related_pin")
        kind = timing.attrs.get("timing_type")
        if kind in ("setup_rising", "hold_rising"):
            tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            kind = kind.split("_")[0]
        elif kind in ("rising_edge", "combinational"):
            tables = {"rise": "cell_rise", "fall": "cell_fall"}
            # Early times stand in the groups with an sdf_cond.
            kind = "early" if "sdf_cond" in timing.attrs else "late"
        else:
            raise CheckError(f"pin {port}: timing type {kind} is not checked here")
        for transition, name in tables.items():
            found = timing.children(name)
            if len(found) != 1:
                raise CheckError(f"pin {port}: {kind} to {clock} has {len(found)} {name} tables")
            arcs[(clock, kind, transition)] = table_value(model, found[0], point)
    return arcs


# CONSTRAINTS
def global_derates(sdc):
    derates = {}
    with open(sdc) as handle:
        for line in handle:
            match = re.match(r"set_timing_derate -(early|late) ([0-9.]+)$", line.strip())
            if match:
                derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise CheckError(f"{sdc}: no global early and late derate")
    return derates


# SAMPLE
def sample_ports(pins_csv):
    with open(pins_csv) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise CheckError(f"{pins_csv}: no ports")
    by_group = {}
    for row in rows:
        by_group.setdefault((row["group"], row["direction"]), []).append(row["port"])
    inputs, outputs = [], []
    for (group, direction), names in by_group.items():
        if group == "clock":
            continue
        chosen = [name for name in names if "[" not in name]
        chosen += [names[0], names[len(names) // 2], names[-1]]
        chosen = list(dict.fromkeys(chosen))
        (inputs if direction == "input" else outputs).extend((group, name) for name in chosen)
    return inputs, outputs


# SESSIONS
def run_session(args, role, mode, corner, sdc, inputs=(), outputs=()):
    log = os.path.join(args.out, f"{role}_{mode}_{corner}.log")
    environment = dict(os.environ, CHECK_ROLE=role, CHECK_CORNER=CORNERS[corner], CHECK_SDC=sdc,
                       CHECK_NETLIST=args.netlist, CHECK_SPEF=args.spef,
                       CHECK_WRITTEN=os.path.join(args.out, f"{role}_{mode}_{corner}.sdc"),
                       CHECK_INPUTS=" ".join(inputs), CHECK_OUTPUTS=" ".join(outputs))
    command = [args.openroad, "-exit", "-no_init", "scripts/check_views.tcl"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except FileNotFoundError:
        raise CheckError(f"{args.openroad} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{log}: timed out after {args.timeout} s")
    with open(log) as handle:
        text = handle.read()
    if status != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
        raise CheckError(f"{log}: the session failed (exit {status})")
    return log, text


def worst_slacks(log, text):
    found = dict(re.findall(r"^worst slack (max|min) (-?[0-9.]+)$", text, re.M))
    if set(found) != {"max", "min"}:
        raise CheckError(f"{log}: no worst setup and hold slack")
    return float(found["max"]), float(found["min"])


ends = {}


def flat_arcs(log, text):
    if not re.search(r"^ARCS DONE$", text, re.M):
        raise CheckError(f"{log}: the arcs were not all reported")
    arcs = {}
    ends.clear()
    for line in text.splitlines():
        if line.startswith("END "):
            fields = line.split()
            ends[tuple(fields[1:5])] = " ".join(fields[5:])
        if not line.startswith("ARC "):
            continue
        match = re.match(r"ARC (\S+) (\S+) (setup|hold|late|early) (rise|fall) (-?[0-9.]+)(?: ([0-9.]+))?$", line)
        if not match:
            raise CheckError(f"{log}: line '{line}' does not parse")
        port, clock, kind, transition, value, base = match.groups()
        arcs[(port, clock, kind, transition)] = (float(value), float(base) if base else abs(float(value)))
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    args = parser.parse_args()
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    if not set(modes) <= set(MODES) or not set(corners) <= set(CORNERS):
        raise CheckError(f"modes are {MODES} and corners {list(CORNERS)}")
    design = os.environ.get("DESIGN_NAME", "hoki_nda")
    args.netlist = os.path.join(args.layout, "final.v")
    args.spef = os.path.join(args.layout, "final.spef")
    os.makedirs(args.out, exist_ok=True)

    # FILES
    libs = {(mode, corner): os.path.join(args.views, f"{design}_{mode}_{corner}.lib")
            for mode in MODES for corner in CORNERS}
    sdcs = {mode: os.path.join(args.views, "constraints", f"{design}_{mode}.sdc") for mode in MODES}
    pins_csv = os.path.join(args.views, f"{design}_pins.csv")
    required = list(libs.values()) + list(sdcs.values()) + [pins_csv, args.netlist, args.spef,
                                                          os.path.join(args.views, f"{design}.lef")]
    missing = [path for path in required if not os.path.isfile(path)]
    if missing:
        raise CheckError("missing: " + ", ".join(missing))

    # MODELS
    models = {key: load_model(path, design) for key, path in libs.items() if key[0] in modes and key[1] in corners}
    inputs, outputs = sample_ports(pins_csv)
    print(f"models parsed: {len(models)}; ports sampled: {len(inputs)} inputs, {len(outputs)} outputs")

    # FLAT SESSIONS
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in modes:
            for corner in corners:
                project = os.path.join("constraints", f"{mode}.sdc")
                jobs[("arcs", mode, corner)] = pool.submit(
                    run_session, args, "arcs", mode, corner, project,
                    [name for _, name in inputs], [name for _, name in outputs])
                jobs[("project", mode, corner)] = pool.submit(run_session, args, "project", mode, corner, project)
                jobs[("readback", mode, corner)] = pool.submit(run_session, args, "readback", mode, corner, sdcs[mode])
        results = {key: job.result() for key, job in jobs.items()}

    failures = 0

    # CONSTRAINTS READ BACK
    print("\nconstraints read back into the flat block (worst slack, ps)")
    print(f"{'mode':8} {'corner':6} {'setup own':>10} {'setup view':>10} {'hold own':>10} {'hold view':>10}  result")
    for mode in modes:
        for corner in corners:
            own = worst_slacks(*results[("project", mode, corner)])
            log, text = results[("readback", mode, corner)]
            view = worst_slacks(log, text)
            unmatched = [line for line in text.splitlines() if UNMATCHED.search(line)]
            result = "pass"
            if unmatched:
                result = f"FAIL unmatched: {unmatched[0]}"
            elif own != view:
                result = "FAIL slack differs"
            failures += result != "pass"
            print(f"{mode:8} {corner:6} {own[0]:10.3f} {view[0]:10.3f} {own[1]:10.3f} {view[1]:10.3f}  {result}")

    # PORT ARCS
    # The model's delay arcs are nominal and the integrator's derate applies to them, so they are
    # derated here as the mode derates the flat block. Its check arcs already hold the derate.
    print(f"\nport arcs, model against flat (ps; tolerance {TOLERANCE_PS} ps or {TOLERANCE_SHARE:.1%} of the path, the larger, "
          f"and {PESSIMISM_SHARE:.0%} where the model is the slower)")
    print(f"{'mode':8} {'corner':6} {'group':9} {'port':22} {'clock':9} {'arc':6} {'edge':5} "
          f"{'model':>9} {'flat':>9} {'diff':>7}  result")
    worst = 0.0
    worst_share = 0.0
    compared = 0
    for mode in modes:
        derates = global_derates(sdcs[mode])
        for corner in corners:
            flat = flat_arcs(*results[("arcs", mode, corner)])
            for group, port in inputs + outputs:
                model = model_arcs(models[(mode, corner)], port)
                keys = sorted(set(model) | {key[1:] for key in flat if key[0] == port})
                if not keys:
                    print(f"{mode:8} {corner:6} {group:9} {port:22} {'-':9} {'-':6} {'-':5} "
                          f"{'-':>9} {'-':>9} {'-':>7}  pass, no arc on either side")
                through = combinational_sources(models[(mode, corner)], port)
                for clock, kind, transition in keys:
                    value = model.get((clock, kind, transition))
                    # Input to output arcs of the test modes (a reset through its bypass) are
                    # listed but not compared, as only register arcs are checked here.
                    if clock in through:
                        print(f"{mode:8} {corner:6} {group:9} {port:22} {clock:9} {kind:6} {transition:5} "
                              f"{value:9.2f} {'-':>9} {'-':>7}  not compared, combinational")
                        continue
                    if value is not None and kind in ("late", "early"):
                        value *= derates[kind]
                    measured, base = flat.get((port, clock, kind, transition), (None, None))
                    if value is None or measured is None:
                        difference = None
                        result = "FAIL only in the " + ("flat block" if value is None else "model")
                    else:
                        difference = value - measured
                        slower = difference < 0 if kind == "early" else difference > 0
                        share = PESSIMISM_SHARE if slower else TOLERANCE_SHARE
                        limit = max(TOLERANCE_PS, share * base)
                        result = "pass" if abs(difference) <= limit else "FAIL"
                        worst = max(worst, abs(difference))
                        worst_share = max(worst_share, abs(difference) / base if base else 0.0)
                        compared += 1
                    failures += result != "pass"
                    show = lambda number: f"{number:9.2f}" if number is not None else f"{'-':>9}"
                    print(f"{mode:8} {corner:6} {group:9} {port:22} {clock:9} {kind:6} {transition:5} "
                          f"{show(value)} {show(measured)} "
                          f"{(f'{difference:7.2f}' if difference is not None else '      -')}  {result}")
                    if result != "pass" and (port, clock, kind, transition) in ends:
                        print(f"{'':16} flat worst end {ends[(port, clock, kind, transition)]}")

    print(f"\n{compared} arcs compared, largest difference {worst:.2f} ps, largest share {worst_share:.2%} of the path")
    if failures:
        print(f"FAIL check-views: {failures} rows failed")
        return 1
    print("PASS check-views")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL check-views: {error}")
        sys.exit(1)
