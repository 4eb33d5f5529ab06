#!/bin/sh
set -e

cd "$(dirname "$0")/../.."

simulate=${SIMULATE:-tools/simulate.sh}
seed=1
counter=rtl/traffic_count.sv

while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --rtl) counter=$2; shift 2 ;;
    *) echo "usage: $0 [--seed N] [--rtl traffic_count.sv]" >&2; exit 2 ;;
  esac
done

work=build/checks/traffic
mkdir -p $work

# The bench comes first because its timescale then holds for the files without one.
{
  echo tests/traffic/traffic_count_tb.sv
  echo "$counter"
} > $work/files.f

"$simulate" $work/files.f traffic_count_tb "$seed" rtl > $work/seed$seed.log 2>&1 || true
grep '^TRAFFIC\|^ERROR' $work/seed$seed.log || tail -20 $work/seed$seed.log
grep -q '^TRAFFIC PASS' $work/seed$seed.log
