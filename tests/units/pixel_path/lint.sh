#!/usr/bin/env bash
# ============================================================================
# lint.sh : lint the pixel path in Verilator and Yosys
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../../.."

SOURCES="rtl/ars_pkg.sv rtl/common/ars_clock_gate.sv rtl/common/ars_sram_128x64.sv
         rtl/lane/ars_position_gen.sv rtl/lane/ars_fetch.sv rtl/lane/ars_window.sv
         rtl/lane/ars_row_select.sv rtl/lane/ars_coef_table.sv rtl/lane/ars_interpolator.sv
         rtl/lane/ars_pixel_path.sv"
SIM_MODELS="tb/models/fakeram7_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv"
KIT_MODELS="$FLOW_HOME/platforms/asap7/verilog/fakeram7_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv"

passed=0
failed=0

# Unused package constants are expected in every module that imports the
# package, so that warning is left out.
if verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module ars_pixel_path $SOURCES $SIM_MODELS; then
  echo "verilator lint: clean"
  passed=$((passed + 1))
else
  echo "verilator lint: FAIL"
  failed=$((failed + 1))
fi

mkdir -p build/units/pixel_path
if yosys -q -l build/units/pixel_path/yosys_lint.log \
     -p "read_slang $(echo $SOURCES $KIT_MODELS) --top ars_pixel_path; hierarchy -check -top ars_pixel_path" \
   && ! grep -qE "warning:|Warning:" build/units/pixel_path/yosys_lint.log; then
  echo "yosys read_slang: clean"
  passed=$((passed + 1))
else
  echo "yosys read_slang: FAIL, see build/units/pixel_path/yosys_lint.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
