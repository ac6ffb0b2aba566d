#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$(realpath -ms "${UNIT_BUILD:-$root/build/top_rules_unit}")
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# TOP_RULES_RTL names another RTL folder, such as an earlier release's. Its file list is
# the designs/refiner.json beside it, or the working tree's.
rtl=$(realpath -ms "${TOP_RULES_RTL:-$root/rtl}")
benches=${TOP_RULES_BENCHES:-"reset_hold shape_hold first_frame stopped_shapes epoch"}
threads=4

passed=0
failed=0

bench_failed() {
  echo "FAIL $1: $2" >&2
  failed=$((failed + 1))
}

# DESIGN FILES
design_list=$rtl/../designs/refiner.json
[[ -f $design_list ]] || design_list=$root/designs/refiner.json
design=()
if names=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_list"); then
  for name in $names; do
    design+=("$rtl/$(basename "$name")")
  done
fi
kit_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
)
shape_model=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

missing=0
for file in "${design[@]}" "${kit_models[@]}" "$shape_model"; do
  [[ -f $file ]] || { echo "missing source: $file" >&2; missing=1; }
done
if [[ ${#design[@]} -eq 0 || $missing -eq 1 ]]; then
  echo "no design to run from $design_list" >&2
  echo "0 passed, 1 failed"
  exit 1
fi
echo "RTL: $rtl"
mkdir -p "$build"

# Reads a bench's closing line and counts the bench
verdict() {
  local bench=$1 log=$2 status=$3 seconds=$4 summary
  grep '^FAIL' "$log" | head -n 12 >&2 || true
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  if [[ -z $summary ]]; then
    bench_failed "$bench" "no result line (exit $status), see $log"
    tail -n 5 "$log" >&2
  elif [[ $status -ne 0 || ! $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
    bench_failed "$bench" "$summary (exit $status) in $seconds s, see $log"
  else
    echo "$bench: $summary in $seconds s"
    passed=$((passed + 1))
  fi
}

# TWO-STATE BENCHES
verilator_bench() {
  local bench=$1 top=$2 limit=$3 start status=0
  start=$(date +%s)
  if ! command -v verilator > /dev/null; then
    bench_failed "$bench" "Verilator not found"
    return
  fi
  if ! verilator --binary --timing -j "$threads" -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint \
      -Wno-style -Wno-SPECIFYIGN -I"$here" --top-module "$top" --Mdir "$build/$bench" -o "$top" \
      "${design[@]}" "${kit_models[@]}" "$shape_model" "$here/$top.sv" > "$build/$bench.build.log" 2>&1; then
    tail -n 20 "$build/$bench.build.log" >&2
    bench_failed "$bench" "build failed, see $build/$bench.build.log"
    return
  fi
  timeout "$limit" "$build/$bench/$top" > "$build/$bench.log" 2>&1 || status=$?
  verdict "$bench" "$build/$bench.log" "$status" $(($(date +%s) - start))
}

# FOUR-STATE BENCH
# The shape macros take the kit's model with its timing checks, under another name behind
# shape_pins.sv. The other macros keep the functional model.
four_state_bench() {
  local bench=$1 top=$2 limit=$3 start status=0 command timed
  start=$(date +%s)
  mkdir -p "$build/$bench"
  timed=$build/$bench/RM_IHPSG13_1P_256x32_c2_bm_bist_timed.v
  {
    echo '`undef FUNCTIONAL'
    sed -E 's/\bRM_IHPSG13_1P_256x32_c2_bm_bist\b/&_timed/' "$shape_model"
    echo '`define FUNCTIONAL'
  } > "$timed"
  if ! grep -q '^module RM_IHPSG13_1P_256x32_c2_bm_bist_timed' "$timed"; then
    bench_failed "$bench" "the kit's 256x32 model was not renamed"
    return
  fi
  printf '%s\n' "+incdir+$here" "${design[@]}" "${kit_models[@]}" "$timed" "$here/shape_pins.sv" "$here/$top.sv" \
    > "$build/$bench/files.f"
  command=${SIM_COMMAND:-$(make -s --no-print-directory -C "$root" -f tools/tools.mk -f tools/sim.mk \
    --eval 'sim-command: ; @echo '"'"'$(SIM_RTL_COMMAND)'"'" sim-command 2> /dev/null)}
  if [[ -z $command ]]; then
    bench_failed "$bench" "no simulator command from tools/sim.mk"
    return
  fi
  command=${command//@FILES@/$build/$bench/files.f}
  command=${command//@TOP@/$top}
  (cd "$build/$bench" && timeout "$limit" bash -c "$command") > "$build/$bench.log" 2>&1 || status=$?
  verdict "$bench" "$build/$bench.log" "$status" $(($(date +%s) - start))
}

for bench in $benches; do
  case $bench in
    reset_hold) verilator_bench reset_hold reset_hold_tb 240 ;;
    shape_hold) four_state_bench shape_hold shape_hold_tb 240 ;;
    first_frame) verilator_bench first_frame first_frame_tb 240 ;;
    stopped_shapes) verilator_bench stopped_shapes stopped_shapes_tb 240 ;;
    epoch) verilator_bench epoch epoch_tb 300 ;;
    *) bench_failed "$bench" "no such bench" ;;
  esac
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
