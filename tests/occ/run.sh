#!/bin/sh
cd "$(dirname "$0")/../.."

simulate=${SIMULATE:-tools/simulate.sh}
seed=1
netlist=""
work=""
limit=${SIM_TIMEOUT:-900}

# Output pin of each controller's OR cell. The instances come from the RTL and keep their
# names through synthesis and layout, where buffers only follow them.
probe_mc='dut.\u_occ_mc.u_or.u_or .Y'
probe_mac='dut.\u_occ_mac.u_or.u_or .Y'
probe_reg='dut.\u_clkmux_reg.u_or.u_or .Y'

while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) work=$2; shift 2 ;;
    --probe-mc) probe_mc=$2; shift 2 ;;
    --probe-mac) probe_mac=$2; shift 2 ;;
    --probe-reg) probe_reg=$2; shift 2 ;;
    *) echo "usage: $0 [--seed N] [--out DIR] [--netlist FILE.v [--probe-mc PATH] [--probe-mac PATH] [--probe-reg PATH]]" >&2; exit 2 ;;
  esac
done

# RTL
# occ_check.sv comes first because its timescale then holds for the files without one. The
# whole RTL of design.json goes in, so that the list follows the controllers' submodules, and
# only occ_tb is elaborated.
if [ -z "$netlist" ]; then
  work=${work:-build/occ}
  mkdir -p $work || exit 2
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
  {
    echo tests/occ/occ_check.sv
    for file in $rtl; do echo "$file"; done
    ls tb/models/*.sv
    echo tests/occ/occ_tb.sv
  } > $work/files.f
  "$simulate" $work/files.f occ_tb "$seed" rtl > $work/seed$seed.log 2>&1
  status=$?
  cat $work/seed$seed.log
  [ $status -eq 0 ] && grep -q "^OCC PASS" $work/seed$seed.log
  exit $?
fi

# NETLIST
work=${work:-build/checks/occ}
mkdir -p $work || exit 2
if [ ! -s "$netlist" ]; then
  echo "OCC FAIL: no netlist at '$netlist'" >&2
  exit 2
fi

# Probed instances
for probe in "$probe_mc" "$probe_mac" "$probe_reg"; do
  instance=${probe#dut.}
  instance=${instance% .*}
  if ! grep -qF -- "$instance " "$netlist"; then
    echo "OCC FAIL: no instance '$instance' in $netlist" >&2
    exit 1
  fi
done

python3 tests/scan/cell_library.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" $work/cells.v \
  --clock-to-q 0.01 || exit 2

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

log=$work/seed$seed.log
timeout $limit tools/netlist_simulate.sh $work/files.f occ_tb "$seed" > $log 2>&1
status=$?

grep -E '^(ERROR|OCC)' $log | head -40
if [ $status -eq 124 ]; then
  echo "OCC FAIL: no result within $limit s" >&2
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^OCC PASS" $log; then
  grep -q '^OCC' $log || tail -20 $log
  echo "OCC FAIL: see $log (exit $status)" >&2
  exit 1
fi
