#!/usr/bin/env bash
# ============================================================================
# lint.sh : lint the lane partition in Verilator and Yosys
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../../.."

SOURCES="rtl/ars_pkg.sv rtl/common/ars_skid.sv rtl/common/ars_clock_gate.sv
         rtl/common/ars_sram_256x32.sv rtl/common/ars_sram_128x64.sv $(ls rtl/lane/*.sv)"
MODELS="tb/models/fakeram7_256x32.sv tb/models/fakeram7_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv"
MACROS="$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.sv
        $FLOW_HOME/platforms/asap7/verilog/fakeram7_128x64.sv"

passed=0
failed=0

# Unused package constants are expected in every module that imports the
# package, so that warning is left out.
if verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module ars_lane \
     tests/units/lane_ctrl/lint.vlt $SOURCES $MODELS; then
  echo "verilator lint: clean"
  passed=$((passed + 1))
else
  echo "verilator lint: FAIL"
  failed=$((failed + 1))
fi

mkdir -p build/units/lane_ctrl
if yosys -q -l build/units/lane_ctrl/yosys_lint.log \
     -p "read_slang $(echo $SOURCES $MACROS tb/models/ICGx1_ASAP7_75t_R.sv) --top ars_lane; hierarchy -check -top ars_lane" \
   && ! grep -qE "(^|: )[Ww]arning:" build/units/lane_ctrl/yosys_lint.log; then
  echo "yosys read_slang: clean"
  passed=$((passed + 1))
else
  echo "yosys read_slang: FAIL, see build/units/lane_ctrl/yosys_lint.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
