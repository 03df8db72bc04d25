#!/bin/sh
# The scan shift check must reject a flop left off a chain and damaged chains
root=$(cd "$(dirname "$0")/../../.." && pwd)
odb=${ODB:-$root/build/flow/results/asap7/lobatse_tr/base/3_place.odb}
work=${WORK:-$root/build/scan_shift_bad}

if [ ! -r "$odb" ]; then
  echo "FAIL: no database at $odb"
  exit 1
fi
mkdir -p "$work"
status=0

expect() {
  if grep -qE "$3" "$work/$1.log"; then
    echo "PASS: $2"
  else
    echo "FAIL: $2 not reported"
    status=1
  fi
}

for case in skip damage; do
  CASE=$case ODB=$odb OUT=$work/$case.odb openroad -exit -no_init -threads 4 \
    "$root/tests/cases/scan/break_chains.tcl" >"$work/$case.make.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$work/$case.odb" ]; then
    echo "FAIL: could not make $case.odb, see $work/$case.make.log"
    status=1
    continue
  fi
  ODB=$work/$case.odb WORK=$work/$case sh "$root/scripts/scan_shift.sh" >"$work/$case.log" 2>&1
  if [ $? -eq 0 ]; then
    echo "FAIL: scan_shift passed $case.odb"
    status=1
  fi
done

# One flop fewer also flips the parity of chain 4
expect skip "flop off chain 4" "^FAIL  chain_coverage "
expect skip "inverted chain 4" "^FAIL  shift_chain +chain 4, .*inverted after"
expect damage "inverted chain 7" "^FAIL  shift_chain +chain 7, .*inverted after"
expect damage "short on chain 11" "^FAIL  chain_trace +chain 11 .*reaches both"
expect damage "open chain 13" "^FAIL  chain_trace +chain 13 .*neither"
expect damage "open chain 13 in the shift" "^FAIL  shift_chain +chain 13, .*no delay"
expect damage "intact chain 0" "^PASS  shift_chain +chain 0, "
exit $status
