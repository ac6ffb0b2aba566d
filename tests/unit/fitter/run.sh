#!/usr/bin/env bash
# Generates the fitter vectors, builds the testbench and runs it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/fitter
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
cd "$root"

python3 tests/unit/fitter/check_model.py
python3 tests/unit/fitter/gen_cases.py

verilator --binary --timing -j 2 -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-SPECIFYIGN \
  -DFUNCTIONAL --timescale 1ns/1ps --top-module tb_fitter -Mdir "$build/obj" -o tb_fitter \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  rtl/refiner_pkg.sv rtl/clock_gate.sv rtl/sram_256x32.sv rtl/fitter_front.sv rtl/fitter_lane.sv rtl/fitter_rounder.sv rtl/fitter_divider.sv rtl/fitter.sv tests/unit/fitter/tb_fitter.sv \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

timeout 300 "$build/obj/tb_fitter" | tee "$build/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$build/run.log"
