#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the pixel-path unit benches in Verilator
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../../.."

BUILD=build/units/pixel_path
SEED=${SEED:-1}
BENCHES=${*:-"position_gen interpolator window pixel_path"}

passed=0
failed=0
for bench in $BENCHES; do
  mkdir -p "$BUILD/$bench"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -f "tests/units/pixel_path/$bench.f" --top-module "tb_$bench" \
       -Mdir "$BUILD/$bench" -o tb > "$BUILD/$bench/build.log" 2>&1; then
    echo "$bench: build failed, see $BUILD/$bench/build.log"
    failed=$((failed + 1))
    continue
  fi
  "$BUILD/$bench/tb" "+verilator+seed+$SEED" > "$BUILD/$bench/run.log" 2>&1
  if tail -n 20 "$BUILD/$bench/run.log" | grep -qx "BENCH PASS"; then
    echo "$bench: $(grep -E '^[0-9]+ passed' "$BUILD/$bench/run.log")"
    passed=$((passed + 1))
  else
    echo "$bench: FAIL, see $BUILD/$bench/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
