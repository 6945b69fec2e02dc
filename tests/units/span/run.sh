#!/usr/bin/env bash
# ============================================================================
# run.sh : span release testbench on a chosen RTL copy
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../../.."

if [ $# -ne 1 ] || [ ! -d "$1/rtl" ]; then
  echo "usage: tests/units/span/run.sh RTL_ROOT, with the sources in RTL_ROOT/rtl"
  exit 2
fi
ROOT=${1%/}
RTL=$ROOT/rtl
BUILD=build/units/span/$(echo "$ROOT" | tr '/' '_')
SEED=${SEED:-1}

# build
mkdir -p "$BUILD"
if ! verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     "$RTL/ars_pkg.sv" "$RTL/lane/ars_lane_ctrl.sv" "$RTL/lane/ars_bank_map.sv" \
     tests/units/span/tb_span_release.sv --top-module tb_span_release \
     -Mdir "$BUILD" -o tb > "$BUILD/build.log" 2>&1; then
  echo "tb_span_release: FAIL, build failed, see $BUILD/build.log"
  exit 1
fi

# run
"$BUILD/tb" "+verilator+seed+$SEED" > "$BUILD/run.log" 2>&1
status=$?
summary=$(grep "^tb_span_release: " "$BUILD/run.log" | tail -n 1)

if [ "$status" -eq 0 ] && [[ $summary == "tb_span_release: PASS "* ]]; then
  echo "$summary"
  exit 0
fi

if [ -n "$summary" ]; then
  echo "$summary"
  grep "^FAIL " "$BUILD/run.log" | head -n 6 | sed 's/^/  /'
else
  echo "tb_span_release: FAIL, no verdict (exit $status), see $BUILD/run.log"
fi
exit 1
