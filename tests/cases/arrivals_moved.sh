#!/bin/sh
cd "$(dirname "$0")/../.." || exit 2

work=${ARRIVALS_WORK:-build/checks/arrivals_moved}
rm -rf "$work" && mkdir -p "$work" || exit 2

# TINY ARRIVAL FILES
# The same three registers, one of them 0.02 ps later in the second file.
cat >"$work/reference.txt" <<'END'
u_mc.u_rd_capture.pin_data\[0\]$_DFF_P_ 300.5000 347.5000
u_mc.u_rd_capture.pin_data\[1\]$_DFF_P_ 301.2500 348.0000
u_mc.u_wr_stage.rank0_wr_data\[0\]$_DFF_P_ 302.0000 349.0000
END
sed 's/ 301.2500 348.0000$/ 301.2700 348.0200/' "$work/reference.txt" >"$work/moved.txt"

if ! python3 scripts/compare_arrivals.py "$work/reference.txt" "$work/reference.txt" --min-registers 3 >"$work/same.out"; then
  echo "ARRIVALS CASES FAIL: the same file does not pass against itself" >&2
  tail -3 "$work/same.out" >&2
  exit 1
fi

python3 scripts/compare_arrivals.py "$work/reference.txt" "$work/moved.txt" --min-registers 3 >"$work/moved.out"
status=$?
if [ $status -ne 1 ] || ! grep -q '^FAIL  arrivals' "$work/moved.out" \
   || ! grep -q 'moved  u_mc.u_rd_capture.pin_data\\\[1\\\]\$_DFF_P_  early +0.0200  late +0.0200' "$work/moved.out"; then
  echo "ARRIVALS CASES FAIL: a register moved by 0.02 ps gave exit $status:" >&2
  cat "$work/moved.out" >&2
  exit 1
fi
grep -E '^  moved|^FAIL' "$work/moved.out"
echo "ARRIVALS CASES PASS: a register moved by 0.02 ps is refused"
