#!/bin/sh
set -e

cd "$(dirname "$0")/../.."

simulate=${SIMULATE:-tools/simulate.sh}
seed=1
netlist=""

# Output pin of each controller's OR cell, as synthesis names the flattened instances.
probe_mc='dut.\u_occ_mc.u_or.u_or .Y'
probe_mac='dut.\u_occ_mac.u_or.u_or .Y'
probe_reg='dut.\u_clkmux_reg.u_or.u_or .Y'

while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --probe-mc) probe_mc=$2; shift 2 ;;
    --probe-mac) probe_mac=$2; shift 2 ;;
    --probe-reg) probe_reg=$2; shift 2 ;;
    *) echo "usage: $0 [--seed N] [--netlist FILE.v [--probe-mc PATH] [--probe-mac PATH] [--probe-reg PATH]]" >&2; exit 2 ;;
  esac
done

work=build/occ
mkdir -p $work

# RTL
# occ_check.sv comes first because its timescale then holds for the files without one.
if [ -z "$netlist" ]; then
  cat > $work/files.f <<LIST
tests/occ/occ_check.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/clock_or.sv
rtl/occ.sv
rtl/clock_mux.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/OR2x2_ASAP7_75t_L.sv
tests/occ/occ_tb.sv
LIST
  "$simulate" $work/files.f occ_tb "$seed" rtl | tee $work/seed$seed.log
  grep -q "^OCC PASS" $work/seed$seed.log
  exit 0
fi

# NETLIST
# The kit has cell models for the R flavour only, each file with its own copy of the
# primitives. One library is made of them here, with the modules repeated for L and SL.
python3 - "$FLOW_HOME/platforms/asap7/verilog/stdcell" $work/cells.v <<'PY'
import pathlib, re, sys
source = pathlib.Path(sys.argv[1])
primitives = {}
modules = []
for path in sorted(source.glob("asap7sc7p5t_*.v")):
    text = path.read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)
with open(sys.argv[2], "w") as out:
    out.write("`timescale 1ns/10ps\n")
    out.write("\n".join(primitives.values()) + "\n")
    for flavour in ("R", "L", "SL"):
        for module in modules:
            out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, module) + "\n")
PY

# Escaped net names end in a space, so the probes go in as text rather than as options.
{
  echo '`define NETLIST'
  echo "\`define PROBE_MC $probe_mc"
  echo "\`define PROBE_MAC $probe_mac"
  echo "\`define PROBE_REG $probe_reg"
} > $work/probes.sv

{
  echo tests/occ/occ_check.sv
  echo "$netlist"
  echo $work/cells.v
  ls tb/models/fake*.sv
  echo $work/probes.sv
  echo tests/occ/occ_tb.sv
} > $work/files.f

"$simulate" $work/files.f occ_tb "$seed" netlist | tee $work/seed$seed.log
grep -q "^OCC PASS" $work/seed$seed.log
