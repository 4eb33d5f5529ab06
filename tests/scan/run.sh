#!/bin/sh
cd "$(dirname "$0")/../.."

netlist=""
spares=""
work=build/checks/scan
seed=1
limit=${SIM_TIMEOUT:-900}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --out) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --spares) spares=$2; shift 2 ;;
    *) echo "usage: $0 --netlist FILE.v [--out DIR] [--seed N] [--spares FILE]" >&2; exit 2 ;;
  esac
done

if [ ! -s "$netlist" ]; then
  echo "SCAN FAIL: no netlist at '$netlist'" >&2
  exit 2
fi
mkdir -p "$work" || exit 2
log=$work/seed$seed.log

# SCAN FLOPS
# The chains together must hold every scan flop of the netlist.
flops=$(grep -cE '^[[:space:]]*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)[[:space:]]' "$netlist")
# Spare flops, listed by name, are off the chains.
if [ -n "$spares" ]; then
  listed=$(grep -c . "$spares") || { echo "SCAN FAIL: no spare list at '$spares'" >&2; exit 2; }
  found=$(grep -cE "^[[:space:]]*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)[[:space:]]+\\\\?($(paste -sd'|' "$spares"))[[:space:]]" "$netlist")
  if [ "$found" -ne "$listed" ]; then
    echo "SCAN FAIL: $found of the $listed listed spare flops are in $netlist" >&2
    exit 1
  fi
  flops=$((flops - found))
fi
if [ "$flops" -eq 0 ]; then
  echo "SCAN FAIL: no scan flop in $netlist" >&2
  exit 1
fi

# CELLS
python3 tests/scan/cell_library.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" $work/cells.v \
  --clock-to-q 0.01 || exit 2

# The bench comes first so that its timescale holds for the netlist, which has none.
{
  echo tests/scan/scan_tb.sv
  echo "$netlist"
  echo $work/cells.v
  ls tb/models/fake*.sv
} > $work/files.f

# SIMULATION
timeout $limit tools/netlist_simulate.sh $work/files.f scan_tb "$seed" \
  +scan_flops=$flops +pattern_seed=$seed > "$log" 2>&1
status=$?

grep -E '^(chain|SCAN|FAIL)' "$log"
if [ $status -eq 124 ]; then
  echo "SCAN FAIL: no result within $limit s" >&2
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$log"; then
  grep -q '^SCAN' "$log" || tail -20 "$log"
  echo "SCAN FAIL: see $log (exit $status)" >&2
  exit 1
fi
