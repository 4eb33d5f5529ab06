# deliberate test bug: the clk_mc leaf buffer clk_mc_leaf_7_1, which clocks 20 snoop input
# deliberate test bug: registers, becomes a BUFx4 in a copy of the final DEF
import pathlib
import re
import sys

layout = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/layout/final.def")
placed = re.compile(r"- clk_mc_leaf_7_1 (BUFx(?:6f|8|10|12|12f|16f)_ASAP7_75t_(?:L|R|SL)) \+ PLACED")
text = layout.read_text()

found = placed.findall(text)
if len(found) != 1:
    sys.exit(f"{layout}: clk_mc_leaf_7_1 is not a leaf buffer of BUFx6f or larger as expected")
layout.write_text(placed.sub("- clk_mc_leaf_7_1 BUFx4_ASAP7_75t_L + PLACED", text))
print(f"clk_mc_leaf_7_1 is now BUFx4_ASAP7_75t_L, was {found[0]}")
