# deliberate test bug: the spare flop eco1_spare_4_2_flop takes the clock of a counter register
# deliberate test bug: in a copy of the ECO's final netlist, so that it is no longer tied off
import pathlib
import re
import sys

netlist = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/eco1/layout/final.v")
spare = "eco1_spare_4_2_flop"
donor = r"\u_mc.u_traffic.count[0]$_SDFFE_PP0P_ "
text = netlist.read_text()


def statement(name):
    start = text.find(f" {name} (")
    if start < 0 or text.count(f" {name} (") != 1:
        sys.exit(f"{netlist}: no single instance {name.strip()}")
    return start, text.index(";", start)


start, end = statement(donor)
clock = re.search(r"\.CLK\(([^()]+)\)", text[start:end]).group(1)

start, end = statement(spare)
body, count = re.subn(r"\.CLK\([^()]+\)", f".CLK({clock})", text[start:end])
if count != 1 or body == text[start:end]:
    sys.exit(f"{netlist}: the clock of {spare} was not moved")
netlist.write_text(text[:start] + body + text[end:])
print(f"{spare} now on {clock}")
