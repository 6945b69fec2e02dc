#!/usr/bin/env bash
# ============================================================================
# run.sh : release 1.4 fault tests on a chosen RTL copy
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../../.."

if [ $# -lt 1 ] || [ ! -d "$1/rtl" ]; then
  echo "usage: tests/units/fix/run.sh RTL_ROOT [BENCH...], with the sources in RTL_ROOT/rtl"
  exit 2
fi
ROOT=${1%/}
shift
RTL=$ROOT/rtl
BENCHES=${*:-"tb_slot_table tb_oversize_ready tb_reset_cut"}
BUILD=build/units/fix/$(echo "$ROOT" | tr '/' '_')
SEED=${SEED:-1}

# source lists
sources() {
  case "$1" in
    tb_slot_table | tb_oversize_ready)
      echo "$RTL/ars_pkg.sv $RTL/lane/ars_bank_map.sv tests/units/fix/$1.sv"
      ;;
    tb_reset_cut)
      echo "$RTL/ars_pkg.sv $RTL/common/ars_sync2.sv $RTL/common/ars_skid.sv $RTL/common/ars_sram_256x64.sv"
      echo "$RTL/top/*.sv tb/models/fakeram_256x64.sv eco/models/TIEHIx1_ASAP7_75t_L.sv eco/models/TIELOx1_ASAP7_75t_L.sv"
      echo "tests/units/top/lane_model.sv tests/units/fix/$1.sv"
      ;;
  esac
}

passed=0
failed=0
for bench in $BENCHES; do
  mkdir -p "$BUILD/$bench"
  # shellcheck disable=SC2046
  if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       $(sources "$bench") --top-module "$bench" \
       -Mdir "$BUILD/$bench" -o tb > "$BUILD/$bench/build.log" 2>&1; then
    echo "$bench: FAIL, build failed, see $BUILD/$bench/build.log"
    failed=$((failed + 1))
    continue
  fi

  started=$SECONDS
  "$BUILD/$bench/tb" "+verilator+seed+$SEED" > "$BUILD/$bench/run.log" 2>&1
  status=$?
  seconds=$((SECONDS - started))
  findings=$(grep -c "^FAIL " "$BUILD/$bench/run.log")
  if [ "$status" -eq 0 ] && [ "$findings" -eq 0 ] && grep -q "^PASS $bench$" "$BUILD/$bench/run.log"; then
    echo "$bench: PASS ($(grep "^$bench:" "$BUILD/$bench/run.log" | tail -n 1 | cut -d' ' -f2-), ${seconds} s)"
    passed=$((passed + 1))
  elif [ "$findings" -gt 0 ] && grep -q "^$bench:" "$BUILD/$bench/run.log"; then
    echo "$bench: FAIL ($(grep "^$bench:" "$BUILD/$bench/run.log" | tail -n 1 | cut -d' ' -f2-), ${seconds} s)"
    grep "^FAIL " "$BUILD/$bench/run.log" | grep -v "^FAIL $bench$" | head -n 6 | sed 's/^/  /'
    failed=$((failed + 1))
  else
    echo "$bench: FAIL, no verdict (exit $status), see $BUILD/$bench/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
