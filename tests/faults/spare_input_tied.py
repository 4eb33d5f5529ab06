# deliberate test bug: the first input of the first spare gate that the patch uses goes back to
# deliberate test bug: its island's tie net in a copy of the metal-only ECO's final netlist
import pathlib
import re
import sys

netlist = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/eco2/layout/final.v")
edits = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else "build/eco2/edits.tcl")
spare = next(line.split()[1] for line in edits.read_text().splitlines() if line.startswith("eco2_gate "))
island = re.match(r"(eco1_spare_\d+_\d+)_", spare).group(1)
text = netlist.read_text()


def statement(name):
    start = text.find(f" {name} (")
    if start < 0 or text.count(f" {name} (") != 1:
        sys.exit(f"{netlist}: no single instance {name}")
    return start, text.index(";", start)


start, end = statement(f"{island}_tie")
tie_net = re.search(r"\.L\(([^()]+)\)", text[start:end]).group(1)
start, end = statement(spare)
body, count = re.subn(r"\.(A1?)\([^()]+\)", lambda match: f".{match.group(1)}({tie_net})", text[start:end], count=1)
if count != 1:
    sys.exit(f"{netlist}: no input of {spare} was moved")
netlist.write_text(text[:start] + body + text[end:])
print(f"{spare} input back on {tie_net}")
