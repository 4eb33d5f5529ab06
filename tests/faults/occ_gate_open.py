# deliberate test bug: the functional clock gate of clk_mc's controller is enabled for good in
# deliberate test bug: a copy of the final netlist, so that clk_mc still passes in shift
import pathlib
import re
import sys

netlist = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/layout/final.v")
gate = r"\u_occ_mc.u_func_gate.u_icg "
text = netlist.read_text()

if text.count(f" {gate} (") != 1:
    sys.exit(f"{netlist}: no single instance {gate.strip()}")
start = text.index(f" {gate} (")
end = text.index(";", start)
body, count = re.subn(r"\.ENA\([^()]+\)", ".ENA(1'b1)", text[start:end])
if count != 1 or body == text[start:end]:
    sys.exit(f"{netlist}: {gate.strip()} has no live enable")
netlist.write_text(text[:start] + body + text[end:])
print(f"{gate.strip()} enabled for good")
