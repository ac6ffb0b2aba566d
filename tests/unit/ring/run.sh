#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/ring
build=$root/build/ring_unit
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

version=$(verilator --version | awk '{print $2}')
if [[ ${version%%.*} != 5 ]]; then
  echo "Verilator 5 required, found $version" >&2
  exit 1
fi
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [[ -f $file ]] || { echo "missing $file" >&2; exit 1; }
done

ring_rtl=(
  "$root/rtl/reset_sync.sv"
  "$root/rtl/reset_sync_clocked.sv"
  "$root/rtl/sync_bit.sv"
  "$root/rtl/ring_node.sv"
  "$root/rtl/ring_bridge.sv"
)

# LINT
for top in reset_sync reset_sync_clocked sync_bit ring_node ring_bridge; do
  verilator --lint-only -Wall --top-module "$top" "${ring_rtl[@]}"
done
verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-DECLFILENAME -Wno-BLKSEQ -Wno-UNDRIVEN \
  --timescale 1ns/1ps --top-module clock_gate \
  "$root/rtl/clock_gate.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"

# RING BENCH
verilator --binary --timing -j 2 --timescale 1ns/1ps --no-sched-zero-delay \
  --Mdir "$build/ring" --top-module ring_unit_tb -o ring_unit_tb \
  "${ring_rtl[@]}" "$here/ring_unit_tb.sv" > "$build/ring_build.log"
"$build/ring/ring_unit_tb" | tee "$build/ring.log"
grep -Eq '^[0-9]+ passed, 0 failed$' "$build/ring.log"

# CLOCK GATE WITH THE KIT'S CELL MODEL
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN \
  --Mdir "$build/clock_gate" --top-module clock_gate_tb -o clock_gate_tb \
  "$root/rtl/clock_gate.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$here/clock_gate_tb.sv" \
  > "$build/clock_gate_build.log"
"$build/clock_gate/clock_gate_tb" | tee "$build/clock_gate.log"
grep -Eq '^[0-9]+ passed, 0 failed$' "$build/clock_gate.log"
