#!/bin/sh
cd "$(dirname "$0")/../.." || exit 2
set -f

timing=build/signoff/timing
netlist=build/signoff/layout/final.v
work=build/checks/port_timing
limit=${PORT_TIMING_TIMEOUT:-600}

while [ $# -gt 0 ]; do
  case "$1" in
    --timing) timing=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) work=$2; shift 2 ;;
    *) echo "usage: $0 [--timing DIR] [--netlist FILE.v] [--out DIR]" >&2; exit 2 ;;
  esac
done

for file in "$netlist" "$timing/func/SS/setup.rpt" "$timing/func/SS/sta.tsv"; do
  if [ ! -s "$file" ]; then
    echo "PORT TIMING CASES FAIL: no $file" >&2
    exit 2
  fi
done
timing=$(cd "$timing" && pwd)
rm -rf "$work" && mkdir -p "$work" || exit 2

# The groups whose worst path the reports of r19 do not hold.
allow=""
for name in ${PORT_TIMING_HIDDEN:-capture:reg_* rst_*_n}; do
  allow="$allow --hidden $name"
done
failed=0

# A tree of links to the real reports, with one file or folder changed.
copy_tree() {
  for mode in func shift capture; do
    for corner in SS TT FF; do
      mkdir -p "$1/$mode/$corner"
      for file in sta.tsv setup.rpt hold.rpt; do
        ln -s "$timing/$mode/$corner/$file" "$1/$mode/$corner/$file"
      done
    done
  done
}

# Each case must end in exit 1 with the script's own message, never in a pass or a crash.
expect_failure() {
  name=$1 pattern=$2
  timeout "$limit" python3 scripts/port_timing.py "$work/$name" --netlist "$netlist" $allow >"$work/$name.rst" 2>"$work/$name.err"
  status=$?
  if [ $status -ne 1 ] || ! grep -q "^PORT TIMING FAIL: .*$pattern" "$work/$name.err"; then
    echo "PORT TIMING CASES FAIL: $name gave exit $status:" >&2
    tail -3 "$work/$name.err" >&2
    failed=1
  else
    echo "case $name: $(grep '^PORT TIMING FAIL' "$work/$name.err")"
  fi
}

# INTACT REPORTS
copy_tree "$work/intact"
if ! timeout "$limit" python3 scripts/port_timing.py "$work/intact" --netlist "$netlist" $allow >"$work/intact.rst" 2>"$work/intact.err"; then
  echo "PORT TIMING CASES FAIL: the intact reports do not pass" >&2
  tail -3 "$work/intact.err" >&2
  exit 1
fi

# PATH LINE DAMAGED
copy_tree "$work/bad_line"
rm "$work/bad_line/func/SS/setup.rpt"
sed '14s/0\.0746/0.07x6/' "$timing/func/SS/setup.rpt" >"$work/bad_line/func/SS/setup.rpt"
expect_failure bad_line "setup.rpt:14: cannot parse"

# SLACK ROWS CUT SHORT
copy_tree "$work/cut_tsv"
rm "$work/cut_tsv/shift/TT/sta.tsv"
head -n 100000 "$timing/shift/TT/sta.tsv" >"$work/cut_tsv/shift/TT/sta.tsv"
expect_failure cut_tsv "no end row"

# CORNER MISSING
copy_tree "$work/no_corner"
rm -r "$work/no_corner/capture/FF"
expect_failure no_corner "capture/FF: missing mode or corner"

# REPORT MISSING
copy_tree "$work/no_report"
rm "$work/no_report/capture/FF/hold.rpt"
expect_failure no_report "hold.rpt: missing"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PORT TIMING CASES PASS: intact reports read, 4 damaged trees refused"
