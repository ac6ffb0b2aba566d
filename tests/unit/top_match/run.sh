#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/top_match}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
reference=${REF_RTL:?REF_RTL must name a folder with the reference RTL}
seeds=${SEEDS:-"1 2 3 4"}
cycles=${CYCLES:-1000000}

# REFERENCE
# Every module and package of the reference takes the suffix _ref, so that both tops build together
mkdir -p "$build/ref"
rm -f "$build"/ref/*.sv
names=$(sed -nE 's/^\s*(module|package)\s+(\w+).*/\2/p' "$reference"/*.sv | sort -u | paste -sd'|')
for file in "$reference"/*.sv; do
  sed -E "s/\b($names)\b/\1_ref/g" "$file" > "$build/ref/$(basename "$file")"
done

# SOURCES
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/refiner.json")
sources=()
for file in "${design[@]}"; do
  sources+=("$root/$file")
done
sources+=(
  "$build"/ref/*.sv
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)

# BUILD
build_top() {
  verilator --binary --timing -j 2 -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN --top-module "$1" --Mdir "$build/$1" -o "$1" "${sources[@]}" "${@:2}" \
    > "$build/$1.build.log" 2>&1 || { tail -n 30 "$build/$1.build.log" >&2; exit 1; }
}
build_top top_match_tb "$here/top_match_tb.sv"
build_top top_match_cases "$root/tb/refiner_tb.sv" "$here/top_match_cases.sv"

# RUN
passed=0
failed=0
mapfile -t cases < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "$root/designs/refiner.json")
for plusargs in "${cases[@]}"; do
  name=${plusargs#+test=}
  log=$build/case_$name.log
  (cd "$root" && timeout 600 "$build/top_match_cases/top_match_cases" $plusargs > "$log" 2>&1) || true
  if grep -q '^BENCH PASS' "$log" && grep -q '^top match: [0-9]* compares, 0 mismatches' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL case $name, see $log" >&2
  fi
done

for seed in $seeds; do
  "$build/top_match_tb/top_match_tb" "+seed=$seed" "+cycles=$cycles" > "$build/random_$seed.log" 2>&1 &
done
wait
for seed in $seeds; do
  log=$build/random_$seed.log
  grep '^top match' "$log" || true
  if grep -q '^1 passed, 0 failed$' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL random seed $seed, see $log" >&2
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
