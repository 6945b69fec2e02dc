#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the lane control unit benches in Verilator
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../../.."

BUILD=build/units/lane_ctrl
SEED=${SEED:-1}
BENCHES=${*:-"lane_writer lane_ctrl bank_map lane"}

passed=0
failed=0
for bench in $BENCHES; do
  mkdir -p "$BUILD/$bench"
  if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -f "tests/units/lane_ctrl/$bench.f" --top-module "tb_$bench" \
       -Mdir "$BUILD/$bench" -o tb > "$BUILD/$bench/build.log" 2>&1; then
    echo "tb_$bench: build failed, see $BUILD/$bench/build.log"
    failed=$((failed + 1))
    continue
  fi
  "$BUILD/$bench/tb" "+verilator+seed+$SEED" "+seed=$SEED" > "$BUILD/$bench/run.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -q "^PASS tb_$bench$" "$BUILD/$bench/run.log"; then
    grep "^tb_$bench:" "$BUILD/$bench/run.log" | tail -n 1
    passed=$((passed + 1))
  else
    echo "tb_$bench: FAIL, see $BUILD/$bench/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
