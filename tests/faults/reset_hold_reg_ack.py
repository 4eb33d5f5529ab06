# deliberate test bug: reg_ack takes its own value back as next state in a copy of the ECO's
# deliberate test bug: final netlist, so that no reset reaches it and it keeps its unknown start value
import pathlib
import re
import sys

netlist = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/eco1/layout/final.v")
text = netlist.read_text()

# The ECO rebuilt the next-state cone of reg_ack, so the release's gate-level cut does not apply.
# Here D is fed from QN through a new inverter instead, which holds the flop.
flop = re.search(r"SDFHx\w+ \\u_reg\.reg_ack\$_DFFE_PP_  \((.*?)\);", text, re.S)
if not flop:
    sys.exit(f"{netlist}: no scan flop u_reg.reg_ack")
body = flop.group(1)
qn = re.search(r"\.QN\(([^()]+)\)", body)
if not qn or not re.search(r"\.D\([^()]+\)", body):
    sys.exit(f"{netlist}: u_reg.reg_ack has no QN or D connection")
new_body = re.sub(r"\.D\([^()]+\)", ".D(fault_reg_ack_hold)", body)
inverter = f" INVx1_ASAP7_75t_R fault_reg_ack_inverter (.A({qn.group(1)}),\n    .Y(fault_reg_ack_hold));\n"
text = text[:flop.start(1)] + new_body + text[flop.end(1):]
declaration = " wire fault_reg_ack_hold;\n"
at = text.index(" wire ")
text = text[:at] + declaration + text[at:]
end = text.rindex("endmodule")
netlist.write_text(text[:end] + inverter + text[end:])
print(f"reg_ack next state is its own value through {qn.group(1)}")
