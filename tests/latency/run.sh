#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
command=${SIM_COMMAND:?SIM_COMMAND is not set, run this through make latency}

# With LATENCY_NETLIST=1 the arguments are the top's and the correlator's
# netlists, and the probes are written for their register names.
netlist=${LATENCY_NETLIST:-0}
if [[ $netlist == 1 ]]; then
  build=$(realpath -ms "${CHECKS_BUILD:-$root/build/checks}")/latency_netlist
  if [[ $# -ne 2 ]]; then
    echo "usage: LATENCY_NETLIST=1 $0 TOP_NETLIST CORRELATOR_NETLIST" >&2
    exit 1
  fi
else
  build=$(realpath -ms "${CHECKS_BUILD:-$root/build/checks}")/latency
  if [[ $# -eq 0 ]]; then
    echo "usage: $0 DESIGN_FILE..." >&2
    exit 1
  fi
fi
mkdir -p "$build"

# SOURCES
# The kit's cell models give the clock gate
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
  "$here/latency_tb.sv"
)
for file in "${sources[@]}"; do
  [[ -f $file ]] || { echo "missing source: $file" >&2; exit 1; }
done

# PROBES
if [[ $netlist == 1 ]]; then
  python3 "$here/netlist_probes.py" "${sources[0]}" "${sources[1]}" "$build/latency_probes.sv" | tee "$build/probes.txt"
  sources+=("$build/latency_probes.sv")
else
  sources+=("$here/latency_probes.sv")
fi

printf '%s\n' "${sources[@]}" > "$build/files.f"

# RUN
command=${command//@FILES@/$build/files.f}
command=${command//@TOP@/latency_tb}
log=$build/latency.log
status=0
(cd "$build" && timeout "${LATENCY_TIMEOUT:-900}" bash -c "$command") > "$log" 2>&1 || status=$?

# VERDICT
grep '^latency:' "$log" | sed 's/^latency: //' | tee "$build/latency.txt" || true
grep 'FAIL' "$log" | head -n 20 >&2 || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
if [[ -z $summary ]]; then
  echo "no result line (exit $status), see $log" >&2
  tail -n 20 "$log" >&2
  exit 1
fi
echo "$summary"
[[ $status -eq 0 && $summary == "1 passed, 0 failed" ]]
