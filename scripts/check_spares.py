#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"^eco1_spare_(\d+)_(\d+)_(\w+)$")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
INPUTS = {"A", "B", "A1", "A2", "D", "SI", "SE", "CLK"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--edits", required=True, help="the patch's edit list")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    drivers = {}
    for match in CELL.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[name] = (match.group(1), pins)
        for pin in ("Y", "L", "H", "QN"):
            if pins.get(pin):
                drivers[pins[pin]] = name
    used = set()
    for line in open(args.edits):
        words = line.split()
        if words and words[0] in ("eco2_gate", "eco2_flop"):
            used.add(words[1])
    if not used:
        print(f"FAIL  no spare is named in {args.edits}")
        return 1

    failures = []
    spares = [name for name in cells if SPARE.match(name) and not name.endswith("_tie")]
    if len(spares) < 100:
        failures.append(f"only {len(spares)} spare cells in {args.netlist}")
    for name in sorted(spares):
        column, row, _kind = SPARE.match(name).groups()
        tie = cells.get(f"eco1_spare_{column}_{row}_tie")
        if tie is None:
            failures.append(f"{name}: its island has no tie cell")
            continue
        tie_net = tie[1].get("L")
        master, pins = cells[name]
        inputs = {pin: net for pin, net in pins.items() if pin in INPUTS}
        if name in used:
            for pin, net in sorted(inputs.items()):
                if not net or net == tie_net:
                    failures.append(f"{name}/{pin} is on its tie, though the patch uses the spare")
            if master.startswith("SDFH"):
                leaf = drivers.get(inputs.get("CLK"), "")
                if not leaf.startswith("clkbuf_leaf_"):
                    failures.append(f"{name}/CLK is driven by {leaf or 'nothing'}, not a core leaf buffer")
        else:
            for pin, net in sorted(inputs.items()):
                if net != tie_net:
                    failures.append(f"{name}/{pin} left its tie, though the patch does not use the spare")
    for name in sorted(used - set(spares)):
        failures.append(f"{name} is in the edit list but not a spare of the netlist")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{'FAIL' if failures else 'PASS'}  spares: {len(used)} used, {len(spares) - len(used)} free on their ties")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
