#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import sys

MAX_LENGTH = 400
CHAINS = 40

# Controller instances of the RTL and the functional clock that each one passes.
CONTROLLERS = {"u_occ_mc": "clk_mc", "u_occ_mac": "clk_mac", "u_clkmux_reg": "clk_reg"}

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
SCAN_ENABLE_GATE = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")
SCAN_ENABLE_NAME = re.compile(r"^u_scan_shift\.u_and$")
FIRST_STAGE = re.compile(r"(^|\.)meta(\$|\[|$)")
RESET_FIRST_STAGE = re.compile(r"^u_rst_\w+\.u_sync\.meta(\$|$)")


class NetlistError(Exception):
    pass


# PIN DIRECTIONS
def read_cell_outputs(cell_dir, model_dir):
    outputs = {}
    for path in sorted(cell_dir.glob("asap7sc7p5t_*.v")) + [cell_dir / "empty.v"]:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.M | re.S):
            pins = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.M):
                pins.update(name.strip() for name in declaration.split(","))
            for flavour in ("R", "L", "SL"):
                outputs[f"{match.group(1)}_ASAP7_75t_{flavour}"] = pins
    for path in sorted(model_dir.glob("fake*.sv")):
        text = path.read_text()
        name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
        outputs[name] = set(re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text))
    if not outputs:
        raise NetlistError(f"no cell models in {cell_dir}")
    return outputs


# NETLIST
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"unparsed concatenation {text[:60]}")
        return [net_name(part) for part in text[1:-1].split(",") if part.strip()]
    return [net_name(text)] if text else []


def read_netlist(path, outputs):
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise NetlistError(f"expected one flat module, found {len(modules)}")
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    ports = {}
    cells = {}
    driver = {}
    sinks = collections.defaultdict(list)

    def drive(net, source):
        if net in driver:
            raise NetlistError(f"net {net} has two drivers, {driver[net]} and {source}")
        driver[net] = source

    # Escaped names end in white space and may hold any other character, so statements are
    # split at semicolons that lie outside an escaped name.
    statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", body)
    for statement in statements:
        statement = statement.strip()[:-1].strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                raise NetlistError(f"unparsed port: {statement[:80]}")
            direction, msb, lsb, name = match.groups()
            if msb is None:
                bits = [name]
            else:
                low, high = sorted((int(msb), int(lsb)))
                bits = [f"{name}[{index}]" for index in range(low, high + 1)]
            for bit in bits:
                ports[bit] = direction
                if direction == "input":
                    drive(bit, ("port", bit))
                else:
                    sinks[bit].append(("port", bit))
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+\s|[^=]+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise NetlistError(f"unparsed assign: {statement[:80]}")
            target, source = net_name(match.group(1)), net_name(match.group(2))
            drive(target, ("assign", source))
            sinks[source].append(("assign", target))
            continue
        match = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:80]}")
        cell, instance, connections = match.group(1), net_name(match.group(2)), match.group(3)
        if cell not in outputs:
            raise NetlistError(f"no model of cell {cell} ({instance})")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", connections):
            pins[pin] = split_bits(value)
        cells[instance] = (cell, pins)
        for pin, bits in pins.items():
            for bit in bits:
                if pin in outputs[cell]:
                    drive(bit, (instance, pin))
                else:
                    sinks[bit].append((instance, pin))
    if not cells:
        raise NetlistError("no cell instances")
    return ports, cells, driver, sinks


# DEF
def read_def(path, outputs):
    text = path.read_text()

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise NetlistError(f"no {name} section")
        return [item.strip() for item in match.group(1).split(";") if item.strip()]

    def unescape(name):
        return re.sub(r"\\(.)", r"\1", name)

    ports = {}
    for item in section("PINS"):
        match = re.match(r"-\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", item, re.S)
        if not match:
            raise NetlistError(f"unparsed pin: {item[:80]}")
        ports[unescape(match.group(1))] = match.group(2).lower()

    cells = {}
    for item in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if not match:
            raise NetlistError(f"unparsed component: {item[:80]}")
        cells[unescape(match.group(1))] = (match.group(2), {})

    driver = {}
    sinks = collections.defaultdict(list)

    def drive(net, source):
        if net in driver:
            raise NetlistError(f"net {net} has two drivers, {driver[net]} and {source}")
        driver[net] = source

    for item in section("NETS"):
        match = re.match(r"-\s+(\S+)(.*)$", item, re.S)
        if not match:
            raise NetlistError(f"unparsed net: {item[:80]}")
        net = unescape(match.group(1))
        # Wiring follows the first "+", and its points look like connections.
        connections = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            pin = unescape(pin)
            if instance == "PIN":
                direction = ports.get(pin)
                if direction is None:
                    raise NetlistError(f"net {net} names the unknown pin {pin}")
                if pin == net:
                    if direction == "input":
                        drive(net, ("port", pin))
                    else:
                        sinks[net].append(("port", pin))
                elif direction == "input":
                    drive(pin, ("port", pin))
                    sinks[pin].append(("assign", net))
                    drive(net, ("assign", pin))
                else:
                    sinks[net].append(("assign", pin))
                    drive(pin, ("assign", net))
                    sinks[pin].append(("port", pin))
                continue
            instance = unescape(instance)
            if instance not in cells:
                raise NetlistError(f"net {net} names the unknown instance {instance}")
            cell, pins = cells[instance]
            if cell not in outputs:
                raise NetlistError(f"no model of cell {cell} ({instance})")
            pins.setdefault(pin, []).append(net)
            if pin in outputs[cell]:
                drive(net, (instance, pin))
            else:
                sinks[net].append((instance, pin))
    if not cells:
        raise NetlistError("no components")
    return ports, cells, driver, sinks


def single(cells, instance, pin):
    bits = cells[instance][1].get(pin, [])
    return bits[0] if len(bits) == 1 else None


# CHAIN TRACE
def next_stops(net, cells, sinks):
    """Scan inputs and scan outputs reached from a net through buffers, inverters and assigns."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in sinks.get(current, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    stops.append(("port", pin, inversions))
            elif instance == "assign":
                pending.append((pin, inversions))
            else:
                cell = cells[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append((instance, pin, inversions))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    output = single(cells, instance, "Y")
                    if output:
                        pending.append((output, inversions + bool(INVERTER.match(cell))))
    return stops


def trace_chain(index, cells, sinks):
    flops = []
    on_chain = set()
    net = f"scan_in[{index}]"
    while True:
        stops = next_stops(net, cells, sinks)
        where = f"after {flops[-1]}" if flops else "at scan_in"
        if not stops:
            return flops, f"broken {where}: {net} reaches no scan input or scan_out"
        if len(stops) > 1:
            names = ", ".join(stop[0] if stop[0] != "port" else stop[1] for stop in stops[:3])
            return flops, f"forks {where}: {net} reaches {len(stops)} scan inputs ({names})"
        instance, pin, _ = stops[0]
        if instance == "port":
            if pin != f"scan_out[{index}]":
                return flops, f"ends at {pin}"
            return flops, None
        if instance in on_chain:
            return flops, f"loops back to {instance}"
        flops.append(instance)
        on_chain.add(instance)
        net = single(cells, instance, "QN")
        if net is None:
            return flops, f"broken at {instance}: QN unconnected"


# CLOCK TRACE
def clock_root(net, cells, driver):
    """First cell behind buffers, inverters and clock gates that drives a flop's clock,
    with the number of inverters on the way."""
    seen = set()
    inversions = 0
    while net not in seen:
        seen.add(net)
        source = driver.get(net)
        if source is None:
            return ("undriven", net, inversions)
        instance, pin = source
        if instance == "port":
            return ("port", pin, inversions)
        if instance == "assign":
            net = pin
            continue
        cell = cells[instance][0]
        if BUFFER.match(cell) or INVERTER.match(cell):
            inversions += bool(INVERTER.match(cell))
            net = single(cells, instance, "A")
        elif CLOCK_GATE.match(cell):
            net = single(cells, instance, "CLK")
        else:
            return ("cell", instance, inversions)
        if net is None:
            return ("undriven", instance, inversions)
    return ("loop", net, inversions)


def controller_of(instance):
    for prefix in CONTROLLERS:
        if instance.startswith(f"\\{prefix}.") or instance.startswith(f"{prefix}."):
            return prefix
    return None


def clock_ports(net, cells, driver):
    """Ports that reach a clock net through any cells, with only the clock pin of a clock gate."""
    ports = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        source = driver.get(current)
        if source is None:
            ports.add("undriven")
            continue
        instance, pin = source
        if instance == "port":
            ports.add(pin)
        elif instance == "assign":
            pending.append(pin)
        else:
            cell, pins = cells[instance]
            if CLOCK_GATE.match(cell):
                pending += pins.get("CLK", [])
            elif SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
                ports.add(f"flop {instance}")
            else:
                for name, bits in pins.items():
                    if name != pin:
                        pending += bits
    return ports


def port_through_buffers(net, cells, driver):
    """The port that drives a net through buffers and an even number of inverters."""
    inversions = 0
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return source[1] if inversions % 2 == 0 else None
        if source[0] == "assign":
            net = source[1]
            continue
        cell = cells[source[0]][0]
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return None
        inversions += bool(INVERTER.match(cell))
        net = single(cells, source[0], "A")
    return None


def scan_enable_ok(instance, cells, driver):
    """SE comes from the scan enable gate, the AND of the scan_en and test_mode ports."""
    net = single(cells, instance, "SE")
    inversions = 0
    for _ in range(64):
        source = driver.get(net)
        if source is None or source[0] == "port":
            return False
        if source[0] == "assign":
            net = source[1]
            continue
        cell = cells[source[0]][0]
        if SCAN_ENABLE_GATE.match(cell) and SCAN_ENABLE_NAME.search(plain(source[0])):
            return (inversions % 2 == 0
                    and port_through_buffers(single(cells, source[0], "A"), cells, driver) == "scan_en"
                    and port_through_buffers(single(cells, source[0], "B"), cells, driver) == "test_mode")
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return False
        inversions += bool(INVERTER.match(cell))
        net = single(cells, source[0], "A")
    return False


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path, help="Verilog netlist, or DEF")
    parser.add_argument("--cells", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms/asap7/verilog/stdcell")
    parser.add_argument("--models", type=pathlib.Path, default=pathlib.Path("tb/models"))
    parser.add_argument("--spares", type=pathlib.Path, help="spare flops by name, one a line, kept off the chains")
    args = parser.parse_args()

    try:
        outputs = read_cell_outputs(args.cells, args.models)
        reader = read_def if args.netlist.suffix == ".def" else read_netlist
        ports, cells, driver, sinks = reader(args.netlist, outputs)
    except (OSError, ValueError, NetlistError) as error:
        print(f"CHAINS FAIL: cannot read the netlist: {error}")
        return 2

    failures = 0
    for index in range(CHAINS):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in ports:
                print(f"CHAINS FAIL: no port {port}")
                return 1

    # CONTROLLERS
    # Each controller's output cell must pass its own functional clock and clk_scan only.
    controller_cells = {}
    for instance, (cell, pins) in cells.items():
        prefix = controller_of(instance)
        if prefix and plain(instance) == f"{prefix}.u_or.u_or":
            controller_cells[prefix] = instance
    for prefix, clock in CONTROLLERS.items():
        instance = controller_cells.get(prefix)
        if instance is None:
            print(f"FAIL: no output cell {prefix}.u_or.u_or")
            failures += 1
            continue
        reached = clock_ports(single(cells, instance, "Y"), cells, driver)
        if reached != {clock, "clk_scan"}:
            print(f"FAIL: {prefix} passes {', '.join(sorted(reached))}, expected {clock} and clk_scan")
            failures += 1

    # CHAINS
    chained = {}
    domains = collections.Counter()
    for index in range(CHAINS):
        flops, problem = trace_chain(index, cells, sinks)
        clocks = collections.Counter()
        strays = []
        for instance in flops:
            kind, root, inversions = clock_root(single(cells, instance, "CLK"), cells, driver)
            prefix = controller_of(root) if kind == "cell" else None
            if prefix and root == controller_cells.get(prefix):
                clocks[CONTROLLERS[prefix]] += 1
            else:
                clocks["none"] += 1
                strays.append(f"{plain(instance)} clocked from {kind} {plain(root)}")
            if inversions % 2:
                strays.append(f"{plain(instance)} clocked through {inversions} inverters")
        errors = []
        if problem:
            errors.append(problem)
        if len(flops) > MAX_LENGTH:
            errors.append(f"longer than {MAX_LENGTH}")
        if len(clocks) > 1:
            errors.append("domains " + ", ".join(f"{name} {count}" for name, count in sorted(clocks.items())))
        errors += strays[:3]
        if flops and FIRST_STAGE.search(plain(flops[-1])):
            errors.append(f"ends on the synchronizer stage {plain(flops[-1])}")
        for instance in flops:
            name = plain(instance)
            if controller_of(instance) or RESET_FIRST_STAGE.search(name):
                errors.append(f"holds the unscanned register {name}")
            if not scan_enable_ok(instance, cells, driver):
                errors.append(f"{name} has SE not driven by the scan enable gate through buffers")
            if instance in chained:
                errors.append(f"{name} also lies on chain {chained[instance]}")
            chained[instance] = index

        domain = "none" if not clocks else next(iter(clocks)) if len(clocks) == 1 else "mixed"
        domains[domain] += 1
        first = plain(flops[0]) if flops else "-"
        last = plain(flops[-1]) if flops else "-"
        status = "FAIL: " + "; ".join(errors[:6]) if errors else "ok"
        print(f"chain {index:2d} length {len(flops):3d} {domain:7s} {status}  ({first} ... {last})")
        failures += bool(errors)

    # SPARE FLOPS
    # Each listed spare is a scan flop on no chain, with D, SI, SE and the clock on a tie cell.
    spares = set()
    if args.spares:
        try:
            names = [line.strip() for line in args.spares.read_text().splitlines() if line.strip()]
        except OSError as error:
            print(f"CHAINS FAIL: cannot read the spare list: {error}")
            return 2
        by_plain = {plain(instance): instance for instance in cells}
        for name in names:
            instance = by_plain.get(name)
            if instance is None or not SCAN_FLOP.match(cells[instance][0]):
                print(f"FAIL: spare flop {name} is not a scan flop of the netlist")
                failures += 1
                continue
            spares.add(instance)
            if instance in chained:
                print(f"FAIL: spare flop {name} lies on chain {chained[instance]}")
                failures += 1
            for pin in ("D", "SI", "SE", "CLK"):
                source = driver.get(single(cells, instance, pin))
                if source is None or source[0] in ("port", "assign") or not cells[source[0]][0].startswith("TIE"):
                    print(f"FAIL: spare flop {name} has {pin} not on a tie cell")
                    failures += 1
        print(f"spare flops: {len(spares)} listed, off the chains")

    # COVERAGE
    scan_flops = [instance for instance, (cell, _) in cells.items() if SCAN_FLOP.match(cell) and instance not in spares]
    unchained = [instance for instance in scan_flops if instance not in chained]
    if unchained:
        print(f"FAIL: {len(unchained)} scan flops lie on no chain, for example {plain(unchained[0])}")
        failures += 1

    summary = ", ".join(f"{name} {count}" for name, count in sorted(domains.items()))
    longest = max((count for count in collections.Counter(chained.values()).values()), default=0)
    if failures:
        print(f"CHAINS FAIL: {failures} failed checks")
        return 1
    print(f"CHAINS PASS: {CHAINS} chains ({summary}), {len(chained)} flops, longest {longest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
