# deliberate test bug: the register reset no longer reaches the next state of reg_ack in a
# deliberate test bug: copy of the final netlist, so that reg_ack keeps its unknown start value
import pathlib
import re
import sys

netlist = pathlib.Path("build/layout/final.v")
text = netlist.read_text()

# The next state of reg_ack is the OA33 _119339_, whose A group is the AND _105720_ of the
# request term (A) and the synchronized register reset (B). The A group is tied to the
# request term alone, which leaves the other users of _105720_ as they are.
gate = r"OA33x2_ASAP7_75t_R _119339_ ("
reset_and = ".A(_026149_),\n    .B(net7840),\n    .Y(_037847_));"

if text.count(gate) != 1 or text.count(reset_and) != 1:
    sys.exit(f"{netlist}: the next-state gates of reg_ack are not the expected ones")
start = text.index(gate)
end = text.index(";", start)
body, count = re.subn(r"\.(A[123])\(_037847_\)", r".\1(_026149_)", text[start:end])
if count != 3:
    sys.exit(f"{netlist}: {count} of the 3 reset inputs of _119339_ found")
netlist.write_text(text[:start] + body + text[end:])
print("reg_ack next state cut from the register reset")
