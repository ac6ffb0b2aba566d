#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$(realpath -ms "${UNIT_BUILD:-$root/build/code_generator_unit}")
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# CODE_GENERATOR_RTL names another RTL folder, such as one holding an earlier release's generator
rtl=$(realpath -ms "${CODE_GENERATOR_RTL:-$root/rtl}")
threads=4

fail() {
  echo "FAIL: $1" >&2
  echo "0 passed, 1 failed"
  exit 1
}

# SOURCES
sources=()
for name in refiner_pkg.sv clock_gate.sv code_phase_offset.sv replica_generator.sv code_generator.sv; do
  sources+=("$rtl/$name")
done
sources+=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$here/code_generator_tb.sv")
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing source $file"
done
command -v verilator > /dev/null || fail "Verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
echo "RTL: $rtl"
mkdir -p "$build"

# EXPECTED BITS FROM THE MODEL
python3 "$here/gen_seeks.py" "$build/seeks.txt" || fail "no expected bits from the model"

# BUILD
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN --top-module code_generator_tb --Mdir "$build/obj" -o code_generator_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log" >&2
  fail "build failed, see $build/build.log"
fi

# RUN
log=$build/run.log
status=0
timeout 120 "$build/obj/code_generator_tb" "+seeks=$build/seeks.txt" > "$log" 2>&1 || status=$?
grep '^FAIL' "$log" | head -n 20 >&2 || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
if [[ -z $summary ]]; then
  tail -n 5 "$log" >&2
  fail "no result line (exit $status), see $log"
fi
grep '^code generator:' "$log" || true
echo "$summary"
[[ $status -eq 0 && $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]
