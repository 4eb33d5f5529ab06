# deliberate test bug: the register reset no longer reaches the next state of reg_ack in a
# deliberate test bug: copy of the final netlist, so that reg_ack keeps its unknown start value
import pathlib
import re
import sys

netlist = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/layout/final.v")
text = netlist.read_text()

# The next state of reg_ack is the OA33 _119339_ of synthesis, whose A group is one AND of the
# request term (A) and the synchronized register reset (B, through a repair buffer whose name
# follows the layout). The A group is tied to the request term alone, which leaves the other
# users of the AND as they are.
gate = re.search(r"OA33x2_ASAP7_75t_\w+ _119339_ \(\.A1\((\S+?)\),\s*\.A2\(\1\),\s*\.A3\(\1\),", text)
if not gate:
    sys.exit(f"{netlist}: the next-state gate of reg_ack is not the expected one")
term = gate.group(1)
reset_and = re.findall(r"AND2x\w+ \S+ \(\.A\((\S+?)\),\s*\.B\((\S+?)\),\s*\.Y\(" + re.escape(term) + r"\)\);", text)
if len(reset_and) != 1:
    sys.exit(f"{netlist}: the AND that drives {term} is not the expected one")
request = reset_and[0][0]
start = gate.start()
end = text.index(";", start)
body, count = re.subn(r"\.(A[123])\(" + re.escape(term) + r"\)", r".\1(" + request + ")", text[start:end])
if count != 3:
    sys.exit(f"{netlist}: {count} of the 3 reset inputs of _119339_ found")
netlist.write_text(text[:start] + body + text[end:])
print(f"reg_ack next state cut from the register reset ({term} replaced by {request})")
