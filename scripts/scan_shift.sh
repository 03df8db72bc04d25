#!/bin/sh
# Shift a pattern through every scan chain of the placed netlist
root=$(cd "$(dirname "$0")/.." && pwd)
odb=${ODB:-$root/build/flow/results/asap7/lobatse_tr/base/3_place.odb}
work=${WORK:-$root/build/scan_shift}
timeout=${SHIFT_TIMEOUT:-1800}
kit=${FLOW_HOME:-/missing}/platforms/asap7/verilog/stdcell
cases=$root/tests/cases/scan
failures=0

fail() {
  echo "FAIL  $1"
  echo "scan_shift: failed"
  exit 1
}

# Inputs and tools
[ -r "$odb" ] || fail "inputs                 ODB = $odb is not readable"
for tool in openroad iverilog vvp timeout; do
  command -v $tool >/dev/null 2>&1 || fail "inputs                 $tool is not installed"
done
for file in AO_RVT_TT_201020 OA_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  [ -r "$kit/asap7sc7p5t_$file.v" ] || fail "inputs                 $kit/asap7sc7p5t_$file.v is not readable"
done
rm -rf "$work"
mkdir -p "$work"
echo "scan_shift: $odb"

# Chains and netlist
ODB=$odb OUT=$work openroad -exit -no_init -threads 4 "$root/scripts/scan_shift.tcl" >"$work/trace.log" 2>&1
trace_status=$?
grep -E "^(PASS|FAIL)  " "$work/trace.log"
if [ $trace_status -ne 0 ] || [ ! -s "$work/netlist.v" ] || [ ! -s "$work/chains.txt" ] \
   || ! grep -q "^scan_trace: " "$work/trace.log"; then
  tail -5 "$work/trace.log"
  fail "chain_trace            openroad stopped (status $trace_status), see $work/trace.log"
fi
failures=$(sed -n 's/^scan_trace: \([0-9]*\) failed$/\1/p' "$work/trace.log")
[ -n "$failures" ] || fail "chain_trace            no count of failures in $work/trace.log"

# LVT and SLVT cells share the RVT function, and the kit has RVT models only
sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' "$work/netlist.v" >"$work/netlist_rvt.v"

# Compile against the kit's combinational models, in place
iverilog -g2012 -o "$work/sim" -s scan_shift_tb \
  "$cases/scan_shift_tb.sv" "$cases/scan_cells.sv" "$work/netlist_rvt.v" \
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" "$kit/asap7sc7p5t_OA_RVT_TT_201020.v" \
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  >"$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -i error "$work/compile.log" | head -5
  fail "shift_compile          iverilog failed, see $work/compile.log"
fi

# Shift
timeout "$timeout" vvp -n "$work/sim" +chains="$work/chains.txt" >"$work/sim.log" 2>&1
sim_status=$?
[ $sim_status -eq 124 ] && fail "shift_run              no result within $timeout s"
grep -E "^(PASS|FAIL)  " "$work/sim.log"
summary=$(grep "^scan_shift_tb: " "$work/sim.log")
results=$(grep -cE "^(PASS|FAIL)  shift_chain " "$work/sim.log")
if [ $sim_status -ne 0 ] || [ -z "$summary" ] || [ "$results" -ne 16 ]; then
  fail "shift_run              status $sim_status, $results of 16 chain results, see $work/sim.log"
fi
echo "$summary"
failures=$((failures + $(grep -c "^FAIL  " "$work/sim.log")))

if [ "$failures" -ne 0 ]; then
  echo "scan_shift: $failures failed"
  exit 1
fi
echo "scan_shift: all passed"
