#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$(realpath -ms "${CHECKS_BUILD:-$root/build/checks}")/xprop
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
command=${SIM_COMMAND:?SIM_COMMAND is not set, run this through make xcheck}

if [[ $# -eq 0 ]]; then
  echo "usage: $0 DESIGN_FILE..." >&2
  exit 1
fi

# SOURCES
# The kit's cell models give the clock gate, and every cell of a netlist
sources=()
for file in "$@"; do
  sources+=("$(realpath -ms "$file")")
done
sources+=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$here/xprop_tb.sv"
)
for file in "${sources[@]}"; do
  [[ -f $file ]] || { echo "missing source: $file" >&2; exit 1; }
done

mkdir -p "$build"
printf '%s\n' "${sources[@]}" > "$build/files.f"

# RUN
command=${command//@FILES@/$build/files.f}
command=${command//@TOP@/xprop_tb}
log=$build/xprop.log
status=0
(cd "$build" && timeout 900 bash -c "$command") > "$log" 2>&1 || status=$?

# VERDICT
grep -E '^xprop:|FAIL' "$log" | head -n 25 || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
if [[ -z $summary ]]; then
  echo "no result line (exit $status), see $log" >&2
  tail -n 20 "$log" >&2
  exit 1
fi
echo "$summary"
[[ $status -eq 0 && $summary == "1 passed, 0 failed" ]]
