#!/bin/sh
set -e

cd "$(dirname "$0")/../.."

simulate=${SIMULATE:-tools/simulate.sh}
seed=1
lanes=8

while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --lanes) lanes=$2; shift 2 ;;
    *) echo "usage: $0 [--lanes 6|7|8] [--seed N]" >&2; exit 2 ;;
  esac
done

work=build/mac/lanes$lanes
mkdir -p $work

# The bench comes first because its timescale then holds for the files without one.
{
  echo "+define+MAC_LANES=$lanes"
  echo tests/mac/mac_tb.sv
  echo tb/ref/hoki_fp_pkg.sv
  ls tb/models/*.sv
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
} > $work/files.f

"$simulate" $work/files.f mac_tb "$seed" rtl > $work/seed$seed.log 2>&1 || true
grep '^MAC' $work/seed$seed.log || tail -20 $work/seed$seed.log
grep -q '^MAC PASS' $work/seed$seed.log
