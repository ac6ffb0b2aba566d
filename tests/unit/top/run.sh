#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/top_unit}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog

# Files in TOP_UNIT_STANDINS replace the RTL files of the same name, for blocks not yet written
standins=${TOP_UNIT_STANDINS:-}

version=$(verilator --version | awk '{print $2}')
if [[ ${version%%.*} != 5 ]]; then
  echo "Verilator 5 required, found $version" >&2
  exit 1
fi

sources=("$root/rtl/refiner_pkg.sv")
for file in "$root"/rtl/*.sv; do
  name=$(basename "$file")
  [[ $name == refiner_pkg.sv ]] && continue
  if [[ -n $standins && -f $standins/$name ]]; then
    echo "stand-in: $name"
    continue
  fi
  sources+=("$file")
done
if [[ -n $standins ]]; then
  sources+=("$standins"/*.sv)
fi
sources+=(
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$here/refiner_smoke_tb.sv"
)
for file in "${sources[@]}"; do
  [[ -f $file ]] || { echo "missing source: $file" >&2; exit 1; }
done

mkdir -p "$build"

# BUILD
if ! verilator --binary --timing -j 2 -DFUNCTIONAL --timescale 1ns/1ps \
    -Wno-fatal -Wno-SPECIFYIGN --top-module refiner_smoke_tb \
    --Mdir "$build/obj" -o refiner_smoke_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log" >&2
  exit 1
fi

# RUN
seed=${SEED:-1}
log=$build/smoke.log
status=0
timeout 900 "$build/obj/refiner_smoke_tb" "+verilator+seed+$seed" > "$log" 2>&1 || status=$?
grep '^FAIL' "$log" | head -n 20 >&2 || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
if [[ -z $summary ]]; then
  echo "no result line (exit $status)" >&2
  tail -n 20 "$log" >&2
  exit 1
fi
grep '^refiner smoke' "$log" || true
echo "$summary"
[[ $status -eq 0 && $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]
