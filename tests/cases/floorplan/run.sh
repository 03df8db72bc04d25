#!/bin/sh
# The floorplan check must reject a macro turned R90 and a config with M8 on top
root=$(cd "$(dirname "$0")/../../.." && pwd)
results=${RESULTS:-$root/build/flow/results/asap7/lobatse_tr/base}
placed=${PLACED:-$results/3_3_place_gp.odb}
synth=$results/1_synth.odb
config=$root/flow/config.mk
check=$root/scripts/check_floorplan.tcl

if [ ! -r "$placed" ] || [ ! -r "$synth" ]; then
  echo "FAIL: no placed database in $results"
  exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# Bad database: one history macro at R90
ODB=$placed OUT=$work/rotated.odb openroad -exit -no_init "$root/tests/cases/floorplan/rotate_macro.tcl" >"$work/rotate.log" 2>&1
ODB=$work/rotated.odb SYNTH_ODB=$synth CONFIG=$config openroad -exit -no_init "$check" >"$work/rotated.log" 2>&1
if [ $? -ne 0 ] && grep -q "^FAIL  macro_place .*R90" "$work/rotated.log"; then
  echo "PASS: R90 macro rejected"
else
  echo "FAIL: R90 macro not rejected"
  status=1
fi

# Bad config: top routing layer M8
sed 's/^export MAX_ROUTING_LAYER.*/export MAX_ROUTING_LAYER = M8/' "$config" >"$work/config.mk"
ODB=$placed SYNTH_ODB=$synth CONFIG=$work/config.mk openroad -exit -no_init "$check" >"$work/layer.log" 2>&1
if [ $? -ne 0 ] && grep -q "^FAIL  max_routing_layer" "$work/layer.log"; then
  echo "PASS: M8 top layer rejected"
else
  echo "FAIL: M8 top layer not rejected"
  status=1
fi

exit $status
