#!/bin/sh
cd "$(dirname "$0")/../.."

simulate=${SIMULATE:-tools/simulate.sh}
seed=1
lanes="6 7"
jobs=4
work=build/lanes
replace=""

while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lanes=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --out) work=$2; shift 2 ;;
    --rtl) replace="$replace $2"; shift 2 ;;
    *) echo "usage: $0 [--lanes \"6 7\"] [--jobs N] [--out DIR] [--rtl FILE.sv ...]" >&2; exit 2 ;;
  esac
done

mkdir -p $work || exit 2
rm -f $work/*.f $work/*.log $work/runs.txt

# RUNS
# The main bench's runs and the cases bench's, as the sign-off lists them. Two are left out:
# capture after shift needs the cases bench's own code, and capture_cold needs random power-up
# values from the other simulator's option. Neither touches logic that LANES changes.
python3 - > $work/runs.txt <<'EOF' || exit 2
import json
import tomllib

runs = json.load(open("design.json"))["bench"]["plusargs"]
with open("signoff/hoki_nda.toml", "rb") as config:
    for bench in tomllib.load(config)["extra_bench"]:
        runs += bench["plusargs"]
for run in runs:
    if "shift_first" not in run and "capture_cold" not in run:
        print(run)
EOF
test -s $work/runs.txt || { echo "no runs found"; exit 2; }

# FILE LISTS
# A file given with --rtl stands in for the design's file of the same name.
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
for file in $replace; do
  test -f "$file" || { echo "$file is missing"; exit 2; }
done
for count in $lanes; do
  number=0
  while read -r plusargs; do
    number=$((number + 1))
    {
      echo "+define+BENCH_LANES=$count"
      ls tb/models/*.sv
      for file in $rtl; do
        chosen=$file
        for other in $replace; do
          [ "$(basename "$other")" = "$(basename "$file")" ] && chosen=$other
        done
        echo "$chosen"
      done
      echo tb/ref/hoki_ddr5_pkg.sv
      echo tb/ref/hoki_fp_pkg.sv
      echo tb/ref/hoki_replica_pkg.sv
      echo tb/hoki_dram_check_pkg.sv
      echo tb/hoki_host_pkg.sv
      echo tests/lanes/hoki_nda_lanes_tb.sv
      echo -Itb
      for word in $plusargs; do echo "$word"; done
    } > $work/lanes${count}_run$number.f
  done < $work/runs.txt
done

# SIMULATION
ls $work/*.f | sed 's/\.f$//' | xargs -P "$jobs" -I{} sh -c "\"$simulate\" {}.f hoki_nda_lanes_tb $seed rtl > {}.log 2>&1; echo \$? > {}.status"

# RESULTS
# A run passes when the simulator exits 0 and the bench's last word is BENCH PASS, with no
# failure or error printed.
status=0
for count in $lanes; do
  number=0
  while read -r plusargs; do
    number=$((number + 1))
    name=$work/lanes${count}_run$number
    if [ "$(cat $name.status 2>/dev/null)" = 0 ] && [ "$(tail -n 2 $name.log | grep -c '^BENCH PASS')" = 1 ] &&
       ! grep -q '^BENCH FAIL\|^ERROR\|%Error\|Assertion failed' $name.log; then
      echo "LANES $count $plusargs: pass"
    else
      echo "LANES $count $plusargs: FAIL"
      grep -m 3 '^ERROR\|%Error\|Assertion' $name.log || tail -n 5 $name.log
      status=1
    fi
  done < $work/runs.txt
done
if [ $status -eq 0 ]; then
  echo "LANES PASS"
else
  echo "LANES FAIL"
fi
exit $status
