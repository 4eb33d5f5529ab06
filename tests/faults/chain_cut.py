# deliberate test bug: the scan input of the last flop of a chain is tied to 0 in a copy of
# deliberate test bug: the final netlist, so that the chain's pattern never reaches its scan_out
import pathlib
import re
import sys

netlist = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/layout/final.v")
flop = r"\u_mc.u_wr_stage.word[49]$_DFFE_PP_ "
text = netlist.read_text()

if text.count(f" {flop} (") != 1:
    sys.exit(f"{netlist}: no single instance {flop.strip()}")
start = text.index(f" {flop} (")
end = text.index(";", start)
body, count = re.subn(r"\.SI\([^()]+\)", ".SI(1'b0)", text[start:end])
if count != 1 or body == text[start:end]:
    sys.exit(f"{netlist}: {flop.strip()} has no live scan input")
netlist.write_text(text[:start] + body + text[end:])
print(f"{flop.strip()} SI tied to 0")
