# deliberate test bug: one clk_mc flop of a scan chain is clocked from a clk_mac leaf in a
# deliberate test bug: copy of the final netlist, so that the chain mixes two domains
import pathlib
import re
import sys

netlist = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/layout/final.v")
moved = r"\u_mc.u_wr_stage.word[309]$_DFFE_PP_ "
donor = r"\u_mac.u_reduce.g_pair[0].u_add.s2_exp[5]$_DFF_P_ "
text = netlist.read_text()


def statement(name):
    start = text.find(f" {name} (")
    if start < 0 or text.count(f" {name} (") != 1:
        sys.exit(f"{netlist}: no single instance {name.strip()}")
    return start, text.index(";", start)


start, end = statement(donor)
clock = re.search(r"\.CLK\(([^()]+)\)", text[start:end]).group(1)

start, end = statement(moved)
body, count = re.subn(r"\.CLK\([^()]+\)", f".CLK({clock})", text[start:end])
if count != 1 or body == text[start:end]:
    sys.exit(f"{netlist}: the clock of {moved.strip()} was not moved")
netlist.write_text(text[:start] + body + text[end:])
print(f"{moved.strip()} now on {clock}")
