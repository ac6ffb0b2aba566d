#!/usr/bin/env bash
# The locked testbench (tb/refiner_tb.sv) and the cases of tests/cases, run on the
# RTL of an earlier commit, such as release 1.1's function. It shows that a case
# tests that function and not only the present implementation. A run passes when
# its last line, the simulator's closing report aside, is BENCH PASS.
#   REF_TREE  a folder with the earlier commit's rtl/ and designs/refiner.json
#   RUNS      the runs, named as in +test= (default: every run of this design)
#   CASES     a folder of cases in place of tests/cases/ (with its trailing slash)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
tree=${REF_TREE:?REF_TREE must name a folder with an earlier commit\'s rtl and designs}
build=${REF_BUILD:-$tree/run}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' "$1" files
}
mapfile -t design < <(files "$tree/designs/refiner.json")
sources=()
for file in "${design[@]}"; do
  sources+=("$tree/$file")
done
sources+=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$root/tb/refiner_tb.sv"
)

mkdir -p "$build"
verilator --binary --timing -j 2 -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --top-module refiner_tb --Mdir "$build/obj" -o refiner_tb "${sources[@]}" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log" >&2; exit 1; }

if [ -n "${RUNS:-}" ]; then
  read -r -a runs <<< "$RUNS"
else
  mapfile -t runs < <(python3 -c 'import json, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(plusargs.removeprefix("+test="))' "$root/designs/refiner.json")
fi

period=$(cd "$root/scripts" && python3 -c 'from budgets import read_budgets; print(read_budgets()["func_clk_period"])')
passed=0
failed=0
for name in "${runs[@]}"; do
  log=$build/run_$name.log
  start=$(date +%s.%N)
  status=0
  (cd "$root" && timeout 600 "$build/obj/refiner_tb" ${CASES:+"+cases=$CASES"} +test="$name" +period_ns="$period" > "$log" 2>&1) || status=$?
  seconds=$(python3 -c "import sys; print('%.1f' % (float(sys.argv[2]) - float(sys.argv[1])))" "$start" "$(date +%s.%N)")
  if [ "$status" = 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "pass $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($seconds s, exit $status), see $log"
    grep -v '^- ' "$log" | tail -n 5
  fi
done
echo "reference bench: $passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
