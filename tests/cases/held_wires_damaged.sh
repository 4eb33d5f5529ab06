#!/bin/sh
cd "$(dirname "$0")/../.." || exit 2

cases=tests/cases
work=${HELD_WIRES_WORK:-build/checks/held_wires}
rm -rf "$work" && mkdir -p "$work" || exit 2
failed=0

held_wires() {
  python3 scripts/held_wires.py "$@"
}

# Each case must end in exit 1 with the tool's own message, never in a pass or a crash.
expect_failure() {
  name=$1 pattern=$2
  shift 2
  held_wires "$@" >"$work/$name.out" 2>"$work/$name.err"
  status=$?
  if [ $status -ne 1 ] || ! grep -q "^held_wires: error: .*$pattern" "$work/$name.err"; then
    echo "HELD WIRES CASES FAIL: $name gave exit $status:" >&2
    tail -3 "$work/$name.err" >&2
    failed=1
  else
    echo "case $name: $(cat "$work/$name.err")"
  fi
}

# INTACT ROUND TRIP
if ! held_wires special --def $cases/held_wires_small.def --nets $cases/held_wires_held.txt \
       --out "$work/special.def" >/dev/null \
   || ! held_wires splice --routed "$work/special.def" --held $cases/held_wires_small.def \
       --nets $cases/held_wires_held.txt --out "$work/back.def" >/dev/null \
   || ! cmp -s "$work/back.def" $cases/held_wires_small.def; then
  echo "HELD WIRES CASES FAIL: the intact DEF does not come back unchanged" >&2
  exit 1
fi

# UNREADABLE ROUTING STATEMENT
expect_failure bad_route "cannot read 'VIA2e'" \
  special --def $cases/held_wires_bad_route.def --nets $cases/held_wires_held.txt --out "$work/bad_route.def"

# HELD NET MISSING
expect_failure missing_net "leaf_spare is not in NETS" \
  splice --routed "$work/special.def" --held $cases/held_wires_small.def \
  --nets $cases/held_wires_missing.txt --out "$work/missing_net.def"

# PIN DROPPED BY THE ROUTER
sed 's/ ( u_mc.pin_data_1 CLK ) + USE CLOCK$/ + USE CLOCK/' "$work/special.def" >"$work/pin_dropped.def"
expect_failure pin_dropped "leaf_out: pins differ" \
  splice --routed "$work/pin_dropped.def" --held $cases/held_wires_small.def \
  --nets $cases/held_wires_held.txt --out "$work/pin_dropped_out.def"

# TOO FEW HELD NETS
expect_failure too_few "only 3 held nets found" \
  nets --def $cases/held_wires_small.def --out "$work/too_few.txt"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "HELD WIRES CASES PASS: intact DEF round trip, 4 damaged inputs refused"
