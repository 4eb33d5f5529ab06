#!/bin/sh
cd "$(dirname "$0")/../.."

netlist=""
work=build/checks/reset
seed=1
limit=${SIM_TIMEOUT:-900}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --out) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --) shift; break ;;
    *) echo "usage: $0 --netlist FILE.v [--out DIR] [--seed N] [-- +PLUSARG ...]" >&2; exit 2 ;;
  esac
done

if [ ! -s "$netlist" ]; then
  echo "RESET FAIL: no netlist at '$netlist'" >&2
  exit 2
fi
mkdir -p "$work" || exit 2
log=$work/seed$seed.log

# CELLS
python3 tests/scan/cell_library.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" $work/cells.v \
  --clock-to-q 0.01 || exit 2

# The bench comes first so that its timescale holds for the netlist, which has none.
{
  echo tests/reset/reset_tb.sv
  echo "$netlist"
  echo $work/cells.v
  ls tb/models/fake*.sv
} > $work/files.f

# SIMULATION
# Every flop and memory word starts at X, which four-state simulation gives without options.
timeout $limit tools/netlist_simulate.sh $work/files.f reset_tb "$seed" "$@" > "$log" 2>&1
status=$?

grep -E '^(reset |unknown|not 0|[0-9]+ of|RESET)' "$log"
if [ $status -eq 124 ]; then
  echo "RESET FAIL: no result within $limit s" >&2
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^RESET PASS' "$log"; then
  grep -q '^RESET' "$log" || tail -20 "$log"
  echo "RESET FAIL: see $log (exit $status)" >&2
  exit 1
fi
