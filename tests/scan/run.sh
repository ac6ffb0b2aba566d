#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

if [[ $# -lt 3 ]]; then
  echo "usage: $0 TOP CHAIN_LIST NETLIST [BLOCK_NETLIST...]" >&2
  exit 1
fi
top=$1
chains=$(realpath -ms "$2")
shift 2
build=$(realpath -ms "${SCAN_BUILD:-$root/build/scan}")/sim_$top

# COMMAND
# Run by hand, the command comes from the make include.
if [[ -z ${SIM_COMMAND:-} ]]; then
  SIM_COMMAND=$(make -s --no-print-directory -C "$root" -f tools/tools.mk -f tools/sim.mk -f - scan-command <<'RULE'
scan-command:
	@echo '$(SIM_SCAN_COMMAND)'
RULE
  )
fi
[[ -n $SIM_COMMAND ]] || { echo "no simulator command" >&2; exit 1; }

# HARNESS
mkdir -p "$build"
for file in "$chains" "$@"; do
  [[ -f $file ]] || { echo "missing input: $file" >&2; exit 1; }
done
python3 "$here/scan_harness.py" "$1" "$top" "$chains" "$build/scan_harness.svh"

# SOURCES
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
  "$here/scan_tb.sv"
)
for file in "${sources[@]}"; do
  [[ -f $file ]] || { echo "missing source: $file" >&2; exit 1; }
done
printf '%s\n' "${sources[@]}" > "$build/files.f"

# RUN
command=${SIM_COMMAND//@FILES@/$build/files.f}
command=${command//@TOP@/scan_tb}
command=${command//@INCLUDE@/$build}
log=$build/scan.log
status=0
(cd "$build" && timeout 1800 bash -c "$command") > "$log" 2>&1 || status=$?

# VERDICT
grep -E '^scan:' "$log" | head -n 25 || true
summary=$(grep -E '^scan: [0-9]+ chains, longest [0-9]+ flops, [0-9]+ checks, [0-9]+ errors$' "$log" | tail -n 1 || true)
if [[ -z $summary ]]; then
  echo "no result line (exit $status), see $log" >&2
  tail -n 20 "$log" >&2
  exit 1
fi
[[ $status -eq 0 && $summary == *" 0 errors" ]]
