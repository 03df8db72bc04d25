#!/bin/sh
# Proof that the band-edge history write enable stuck at 1 changes nothing the loop filter reads
# Usage: sh tests/formal/run.sh [OUT] [BIT ...]   (bits 0 to 16 of the band-edge word, default all)
# ENABLE="1'b0" puts the enable stuck at 0 instead, which the proof must reject.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/verif/formal}
[ $# -gt 0 ] && shift
bits=${*:-$(seq 0 16)}
enable=${ENABLE:-1\'b1}
mkdir -p "$out"

# Mutant copy
# Stop if the enable line of the band-edge instance is not found exactly once.
awk -v enable="$enable" '
  /^module lobatse_history / { sub("module lobatse_history", "module lobatse_history_mutant") }
  index($0, "u_history_band_edge (") { inside = 1 }
  inside && index($0, ".write_enable  (!reset)") { sub("\\(!reset\\)", "(" enable ")"); changed++; inside = 0 }
  { print }
  END { if (changed != 1) exit 1 }
' "$root/rtl/lobatse_history.sv" > "$out/lobatse_history_mutant.sv" || {
  echo "mutant text not found in rtl/lobatse_history.sv"
  exit 1
}
diff "$root/rtl/lobatse_history.sv" "$out/lobatse_history_mutant.sv" || true

# A read counts only after D + 2 writes and D is at most 110, so induction over
# 114 cycles reaches back past the write of every word that counts. Each bit
# takes about 30 minutes, with the base case and the induction on a core each.
proved=0
for bit in $bits; do
  cat > "$out/history_bit$bit.sby" <<SBY
[options]
mode prove
depth 114

[engines]
smtbmc yices

[script]
read_verilog -sv fakeregfile_128x64.sv lobatse_sram_128x64.sv lobatse_history.sv lobatse_history_mutant.sv
read_verilog -sv -formal history_miter.sv
chparam -set BIT $bit history_miter
prep -top history_miter
flatten
opt_clean
memory_map
opt -full

[files]
$root/models/fakeregfile_128x64.sv
$root/rtl/lobatse_sram_128x64.sv
$root/rtl/lobatse_history.sv
$out/lobatse_history_mutant.sv
$root/tests/formal/history_miter.sv
SBY
  timeout 3600 sby -f "$out/history_bit$bit.sby" > "$out/history_bit$bit.log" 2>&1 || true
  result=$(grep -o "DONE ([A-Z]*" "$out/history_bit$bit.log" | tail -n 1 | sed "s/DONE (//")
  echo "bit $bit: ${result:-UNFINISHED}, $(grep -o "Elapsed clock time.*" "$out/history_bit$bit.log" | tail -n 1)"
  [ "$result" = PASS ] && proved=$((proved + 1))
done

echo "$proved of 17 bits proved"
[ "$proved" = 17 ]
