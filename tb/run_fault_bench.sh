#!/bin/bash
# Usage: tb/run_fault_bench.sh [RTL_ROOT]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=$(cd "${1:-$root}" && pwd)
build=${FAULT_BENCH_DIR:-$root/build/fault_bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The force on the transposer_hi wrapper needs the RTL hierarchy, so this bench
# stays out of sign-off, whose mutants simulate the flattened RTL.
rm -rf "$build"
mkdir -p "$build"
cd "$rtl_root"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing -j 2 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module truckee_ddc_bist_tb --Mdir "$build/obj" -o bench \
  "$root/tb/ddc_cell_models.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  $rtl \
  "$root/tb/ddc_bench_pkg.sv" "$root/tb/ddc_tap_driver.sv" "$root/tb/truckee_ddc_bist_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "FAULT BENCH FAIL: build"; exit 1; }

"$build/obj/bench" +test=mbist_status +period_ns=9.708 > "$build/mbist_status.log" 2>&1 || true
grep -v '^- \|^$' "$build/mbist_status.log" || true

# The run passes only on its own BENCH PASS line, with no error before it
if grep -q 'ERROR\|BENCH FAIL' "$build/mbist_status.log" || ! grep -qx 'BENCH PASS' "$build/mbist_status.log"; then
  echo "FAULT BENCH FAIL: mbist_status"
  exit 1
fi
echo "FAULT BENCH PASS: mbist_status"
