#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
command=${SIM_COMMAND:?SIM_COMMAND is not set, run this through make activity}
build=$(realpath -ms "${CHECKS_BUILD:-$root/build/checks}")/activity
frames=${ACTIVITY_FRAMES:-}
traced=${ACTIVITY_REGISTERS:-1}
probes=$(realpath -ms "${ACTIVITY_PROBES:-$here/activity_probes.sv}")

if [[ $# -eq 0 ]]; then
  echo "usage: $0 DESIGN_FILE..." >&2
  exit 1
fi
mkdir -p "$build"
rm -f "$build/activity.txt" "$build/registers.json" "$build/activity.log" "$build/trace.log"

# SOURCES
design=()
for file in "$@"; do
  design+=("$(realpath -ms "$file")")
done
sources=(
  "${design[@]}"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$root/tb/refiner_tb.sv"
  "$probes"
  "$here/activity_bench.sv"
)
for file in "${sources[@]}"; do
  [[ -f $file ]] || { echo "missing source: $file" >&2; exit 1; }
done
printf '%s\n' "${sources[@]}" > "$build/files.f"

arguments="+test=workload +cases=$root/tests/cases/"
if [[ -n $frames ]]; then
  arguments+=" +activity_frames=$frames"
fi

# TRACE READER
# The trace of the whole window would take about 2 GB, so it goes through a pipe.
trace=$build/trace.vcd
reader=
if [[ $traced == 1 ]]; then
  rm -f "$trace"
  mkfifo "$trace"
  python3 "$root/scripts/activity.py" trace --trace "$trace" --scope activity_bench.tb.dut \
    --json "$build/registers.json" "${design[@]}" > "$build/trace.log" 2>&1 &
  reader=$!
  arguments+=" +activity_trace=$trace"
fi

# RUN
command=${command//@FILES@/$build/files.f}
command=${command//@TOP@/activity_bench}
log=$build/activity.log
status=0
(cd "$build" && timeout "${ACTIVITY_TIMEOUT:-1800}" bash -c "$command $arguments") > "$log" 2>&1 || status=$?
if [[ $status -ne 0 ]]; then
  echo "the simulator ended with exit $status, see $log" >&2
  grep -E 'error|ERROR|BENCH FAIL' "$log" | head -n 20 >&2 || true
fi

# A run that stopped before it opened the trace leaves the reader waiting for a writer
table=(--skip-registers)
reader_status=0
if [[ -n $reader ]]; then
  if kill -0 "$reader" 2> /dev/null; then
    timeout 10 bash -c ": > '$trace'" || true
  fi
  wait "$reader" || reader_status=$?
  rm -f "$trace"
  table=()
  if [[ $reader_status -eq 0 ]]; then
    table=(--registers "$build/registers.json")
  else
    echo "the trace reader ended with exit $reader_status:" >&2
    tail -n 20 "$build/trace.log" >&2
  fi
fi

# TABLE
table_status=0
python3 "$root/scripts/activity.py" table --log "$log" "${table[@]}" --out "$build/activity.txt" || table_status=$?
[[ $status -eq 0 && $reader_status -eq 0 && $table_status -eq 0 ]]
