#!/bin/sh
# Proof that bit 4 of updated_count stuck at 0 in the no-issue read compare changes no port of the window
# Usage: sh tests/formal/window.sh [OUT]
# STUCK="1'b1" puts the bit stuck at 1 instead, which the proof must reject.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/verif/formal}
stuck=${STUCK:-1\'b0}
mkdir -p "$out"

# Mutant copy
# Stop if the read compare is not found exactly once.
compare="(updated_count[c] <= 5'(TB_READ_MAX))"
mutated="({c == 0 ? $stuck : updated_count[c][4], updated_count[c][3:0]} <= 5'(TB_READ_MAX))"
awk -v compare="$compare" -v mutated="$mutated" '
  /^module lobatse_window \(/ { sub("module lobatse_window", "module lobatse_window_mutant") }
  at = index($0, compare) { $0 = substr($0, 1, at - 1) mutated substr($0, at + length(compare)); changed++ }
  { print }
  END { if (changed != 1) exit 1 }
' "$root/rtl/lobatse_window.sv" > "$out/lobatse_window_mutant.sv" || {
  echo "mutant text not found in rtl/lobatse_window.sv"
  exit 1
}
diff "$root/rtl/lobatse_window.sv" "$out/lobatse_window_mutant.sv" || true

# The assertions of the miter hold from one step to the next on their own, so
# the depth serves the base case. 20 steps are 10 cycles from the reset, past
# step 17 where STUCK="1'b1" changes issue and running.
cat > "$out/window.sby" <<SBY
[options]
mode prove
depth 20
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal clock_steps.v
read_slang --top window_miter fakeregfile_64x64.sv lobatse_sram_64x64.sv lobatse_clock_gate.sv lobatse_window.sv lobatse_window_mutant.sv window_miter.sv
prep -top window_miter

[files]
$root/models/fakeregfile_64x64.sv
$root/rtl/lobatse_sram_64x64.sv
$root/rtl/lobatse_clock_gate.sv
$root/rtl/lobatse_window.sv
$out/lobatse_window_mutant.sv
$root/tests/formal/clock_steps.v
$root/tests/formal/window_miter.sv
SBY

timeout 3600 sby -f "$out/window.sby" > "$out/window.log" 2>&1 || true
result=$(grep -o "DONE ([A-Z]*" "$out/window.log" | tail -n 1 | sed "s/DONE (//")
grep "summary:" "$out/window.log" || true
echo "window: ${result:-UNFINISHED}"
[ "$result" = PASS ]
