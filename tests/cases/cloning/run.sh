#!/bin/sh
# The cloning check must reject a register whose clones are merged back
root=$(cd "$(dirname "$0")/../../.." && pwd)
odb=${ODB:-$root/build/flow/results/asap7/lobatse_tr/base/3_place.odb}
work=${WORK:-$root/build/check_cloning_bad}

if [ ! -r "$odb" ]; then
  echo "FAIL: no database at $odb"
  exit 1
fi
mkdir -p "$work"

ODB=$odb OUT=$work/merged.odb openroad -exit -no_init -threads 4 \
  "$root/tests/cases/cloning/merge_clones.tcl" >"$work/merge.log" 2>&1
register=$(sed -n 's/^merged [0-9]* clones into \(.*\), [0-9]* functional loads$/\1/p' "$work/merge.log")
if [ -z "$register" ] || [ ! -s "$work/merged.odb" ]; then
  echo "FAIL: could not merge clones, see $work/merge.log"
  exit 1
fi
ODB=$work/merged.odb openroad -exit -no_init -threads 4 "$root/scripts/check_cloning.tcl" >"$work/check.log" 2>&1
check_status=$?
line=$(grep -F "over_limit             $register drives" "$work/check.log")
if [ $check_status -eq 0 ] || ! grep -q "^FAIL  register_fanout" "$work/check.log" || [ -z "$line" ]; then
  echo "FAIL: merged register $register not rejected, see $work/check.log"
  exit 1
fi
echo "PASS: merged register rejected,$(echo "$line" | sed 's/^ *over_limit *//')"

# A clone whose data input comes from another register
ODB=$odb OUT=$work/rewired.odb openroad -exit -no_init -threads 4 \
  "$root/tests/cases/cloning/rewire_clone.tcl" >"$work/rewire.log" 2>&1
clone=$(sed -n 's/^rewired \(.*\)\/D to the data of .*$/\1/p' "$work/rewire.log")
if [ -z "$clone" ] || [ ! -s "$work/rewired.odb" ]; then
  echo "FAIL: could not rewire a clone, see $work/rewire.log"
  exit 1
fi
ODB=$work/rewired.odb openroad -exit -no_init -threads 4 "$root/scripts/check_cloning.tcl" >"$work/check_rewired.log" 2>&1
check_status=$?
if [ $check_status -ne 0 ] && grep -q "^FAIL  clone_identity" "$work/check_rewired.log" \
    && grep -qF "$clone/D has another source" "$work/check_rewired.log"; then
  echo "PASS: rewired clone rejected, $clone"
  exit 0
fi
echo "FAIL: rewired clone $clone not rejected, see $work/check_rewired.log"
exit 1
