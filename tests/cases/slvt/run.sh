#!/bin/sh
# The SLVT check must reject a 30% SLVT share and an SLVT cell in the clock network
root=$(cd "$(dirname "$0")/../../.." && pwd)
odb=${ODB:-$root/build/flow/results/asap7/lobatse_tr/base/3_place.odb}
work=${WORK:-$root/build/check_slvt_bad}

if [ ! -r "$odb" ]; then
  echo "FAIL: no database at $odb"
  exit 1
fi
mkdir -p "$work"
status=0

for case in share clock; do
  CASE=$case ODB=$odb OUT=$work/$case.odb openroad -exit -no_init -threads 4 \
    "$root/tests/cases/slvt/make_slvt.tcl" >"$work/$case.make.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$work/$case.odb" ]; then
    echo "FAIL: could not make $case.odb, see $work/$case.make.log"
    status=1
    continue
  fi
  ODB=$work/$case.odb openroad -exit -no_init -threads 4 "$root/scripts/check_slvt.tcl" >"$work/$case.log" 2>&1
  check_status=$?
  case $case in
    share) pattern="^FAIL  slvt_share " ;;
    clock) pattern="^FAIL  clock_slvt .*, 1 SLVT" ;;
  esac
  if [ $check_status -ne 0 ] && grep -qE "$pattern" "$work/$case.log"; then
    echo "PASS: $case rejected, $(grep -E "$pattern" "$work/$case.log" | sed 's/^FAIL  [a-z_]* *//')"
  else
    echo "FAIL: $case not rejected, see $work/$case.log"
    status=1
  fi
done
exit $status
