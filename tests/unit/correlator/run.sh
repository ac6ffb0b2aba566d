#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/correlator_unit}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sources=(
  "$root/rtl/refiner_pkg.sv"
  "$root/rtl/reset_sync.sv"
  "$root/rtl/sync_bit.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/ring_node.sv"
  "$root/rtl/sram_256x48.sv"
  "$root/rtl/carrier_nco.sv"
  "$root/rtl/wipeoff.sv"
  "$root/rtl/tap_array.sv"
  "$root/rtl/surface_control.sv"
  "$root/rtl/correlator.sv"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$here/sg13g2_slgcp_1.sv"
  "$here/correlator_tb.sv"
)

for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "missing source: $file" >&2
    exit 1
  fi
done

mkdir -p "$build"

# BUILD
verilator --binary --timing -j 2 -DFUNCTIONAL \
  --timescale 1ns/1ps -Wno-fatal -Wno-INITIALDLY \
  --top-module correlator_tb --Mdir "$build/obj" -o correlator_tb \
  "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log" >&2
  exit 1
}

# RUN EVERY POSITION
status=0
for position in 0 1 2 3; do
  log=$build/position_$position.log
  if ! timeout 600 "$build/obj/correlator_tb" "+position=$position" > "$log" 2>&1; then
    echo "position $position: simulation ended abnormally" >&2
    status=1
  fi
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  if [[ -z $summary ]]; then
    echo "position $position: no result line" >&2
    tail -n 20 "$log" >&2
    status=1
    continue
  fi
  grep '^FAIL' "$log" | head -n 10 >&2 || true
  echo "position $position: $summary"
  if [[ ! $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
    status=1
  fi
done

exit $status
