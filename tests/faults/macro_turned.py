# deliberate test bug: the west weight memory is turned from FN to N in a copy of the placed
# deliberate test bug: DEF, so that its pins face the west edge instead of the middle
import pathlib
import sys

layout = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/layout/place_detail.def")
placed = r"- u_mac.u_weight_mem.g_macro\[0\].u_sram.u_ram fakeram7_128x64 + FIXED ( 55296 101520 ) FN ;"
text = layout.read_text()

if text.count(placed) != 1:
    sys.exit(f"{layout}: the weight memory is not placed as expected")
layout.write_text(text.replace(placed, placed[:-4] + "N ;"))
print("u_mac.u_weight_mem.g_macro[0] turned to N")
