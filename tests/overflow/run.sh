#!/bin/sh
set -e

cd "$(dirname "$0")/../.."

simulate=${SIMULATE:-tools/simulate.sh}
seed=1

while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    *) echo "usage: $0 [--seed N]" >&2; exit 2 ;;
  esac
done

work=build/checks/overflow
mkdir -p $work

# This bench deposits into registers inside dut, which the flattened design of the sign-off's
# mutants does not have, so it runs here and not as a bench of the sign-off.
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
status=0
for test in overflow_edges overflow_resets; do
  {
    ls tb/models/*.sv
    for file in $rtl; do echo "$file"; done
    echo tb/ref/hoki_ddr5_pkg.sv
    echo tb/ref/hoki_fp_pkg.sv
    echo tb/ref/hoki_replica_pkg.sv
    echo tb/hoki_dram_check_pkg.sv
    echo tb/hoki_host_pkg.sv
    echo tests/overflow/hoki_nda_overflow_tb.sv
    echo -Itb
    echo "+test=$test"
  } > $work/$test.f
  "$simulate" $work/$test.f hoki_nda_overflow_tb "$seed" rtl > $work/$test.log 2>&1 || true
  echo "$test: $(grep -c '^ERROR' $work/$test.log || true) errors"
  grep '^ERROR\|^NOTE overflow' $work/$test.log || true
  if ! grep -q '^BENCH PASS' $work/$test.log || grep -q '^BENCH FAIL' $work/$test.log; then
    tail -5 $work/$test.log
    status=1
  fi
done
exit $status
