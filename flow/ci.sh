#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration steps and their tally
# ============================================================================
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== ${name}"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- ${name}: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "--- ${name}: FAIL ($((SECONDS - started)) s)"
  fi
}

# Release 1.6, the 1.6 GHz grade laid out anew, goes beside the releases
# above in a second group of its own build, with its tally in a file.
# Release 1.2, the grade's first layout, runs only in make signoff-history.
# The patched copies and the kit update come first, since both groups read
# them.
make -s kit-update status-src grade-src grade-fix-src > /dev/null || { echo "ci: the kit update or the patched copies failed"; exit 1; }
mkdir -p build/signoff-ci
GRADE_FIX_LANE="signoff/ars_lane_1600.toml -D variant=fix -D design=designs/ars_lane_1600-fix.json"
grade_group() {
  step grade_fix_bench       make -s grade-fix-bench THREADS=2
  step grade_fix_variants    make -s grade-fix-variants
  step grade_fix_faults      make -s grade-fix-units grade-fix-units-old grade-fix-bench-old THREADS=2
  step grade_fix_bench_lane  signoff run ${GRADE_FIX_LANE} --only lock,design,bench,coverage -j 2 --out build/signoff-ci/ars_lane_1600-fix
  step grade_fix_bench_top   signoff run signoff/ars_top_1600.fix.toml --only lock,design,bench,coverage -j 2 --out build/signoff-ci/ars_top_1600-fix
  step grade_fix_layout_lane make -s grade-fix-lane-place
  step grade_fix_early_lane  signoff run ${GRADE_FIX_LANE} --early build/grade_fix/ars_lane/6_detail_place.def --out build/signoff-ci/ars_lane_1600-fix.early
  step grade_fix_route_lane  make -s grade-fix-lane-final grade-fix-lane-views grade-fix-lane-report
  step grade_fix_layout_top  make -s grade-fix-top-place
  step grade_fix_early_top   signoff run signoff/ars_top_1600.fix.toml --early build/grade_fix/ars_top/6_detail_place.def --out build/signoff-ci/ars_top_1600-fix.early
  step grade_fix_route_top   make -s grade-fix-top-final grade-fix-top-views
  step grade_fix_checks      make -s checks-grade-fix
  echo "${passed} ${failed} ${failures[*]}" > build/signoff-ci/grade.tally
}
grade_group > build/signoff-ci/grade.log 2>&1 &
grade_pid=$!

# function
step model_tests     python3 -m pytest -q model/tests
step lock            signoff lock
step bench_lane      signoff run signoff/ars_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-ci/ars_lane
step bench_top       signoff run signoff/ars_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-ci/ars_top
step bench_random    make -s bench-random

# layout at full size
step layout_lane     make -s lane-place
step early_lane      signoff run signoff/ars_lane.toml --early build/ars_lane/6_detail_place.def --out build/signoff-ci/ars_lane.early
step floorplan_lane  make -s check-lane
step route_lane      make -s lane-final lane-views lane-report
step gate_lane       make -s gate-lane
step equiv_lane      make -s equiv-lane-final
step layout_top      make -s top-place
step early_top       signoff run signoff/ars_top.toml --early build/ars_top/6_detail_place.def --out build/signoff-ci/ars_top.early
step floorplan_top   make -s check-top
step feed_points     make -s feed-points
step route_top       make -s top-final top-views
step gate_top        make -s gate-top
step equiv_top       make -s equiv-top-final

# project checks
step checks          make -s checks

# kit-update ECO of both levels and its checks
step eco_lane        make -s eco-lane
step eco_top         make -s eco-top
step equiv_eco       make -s equiv-eco-lane equiv-eco-top
step checks_eco      make -s checks-eco

# release 1.1: patched copies, their bench, the register change by ECO and
# its checks. The mutants of the patched copy take ten minutes here and run
# in make signoff instead.
step status_src      make -s status-src
step bench_status    signoff run signoff/ars_top.toml -D variant=status -D design=designs/ars_top-status.json \
                       --only lock,design,bench,coverage -j 4 --out build/signoff-ci/ars_top-status
step eco_status      make -s status check-status-except

# Release 1.3, spares and the metal revision on release 1.1's top and the
# ECO's lane, goes beside release 1.1's last checks once both exist, and
# releases 1.4 and 1.5, the RTL mends in metal, follow it.
spare_group() {
  passed=0
  failed=0
  failures=()
  step spare_src       make -s spare-src
  step bench_spare     signoff run signoff/ars_top.toml -D variant=spare -D design=designs/ars_top-spare.json \
                         --only lock,design,bench,coverage -j 2 --out build/signoff-ci/ars_top-spare
  step eco_spare_lane  make -s spare-lane
  step eco_spare_top   make -s spare-top check-spare-except
  step checks_spare    make -s checks-spare
  step fix_src         make -s fix-src
  step bench_fix       signoff run signoff/ars_top.toml -D variant=fix -D design=designs/ars_top-fix.json \
                         --only lock,design,bench,coverage -j 2 --out build/signoff-ci/ars_top-fix
  step eco_fix_lane    make -s fix-lane
  step eco_fix_top     make -s fix-top
  step checks_fix      make -s checks-fix
  step span_src        make -s span-src
  step bench_span      signoff run signoff/ars_top.toml -D variant=span -D design=designs/ars_top-span.json \
                         --only lock,design,bench,coverage -j 2 --out build/signoff-ci/ars_top-span
  step eco_span_lane   make -s span-lane
  step eco_span_top    make -s span-top
  step checks_span     make -s checks-span
  echo "${passed} ${failed} ${failures[*]}" > build/signoff-ci/spare.tally
}
spare_group > build/signoff-ci/spare.log 2>&1 &
spare_pid=$!

step equiv_status    make -s equiv-status
step checks_status   make -s checks-status

# release 1.3's group
wait "${spare_pid}"
cat build/signoff-ci/spare.log
if [ -f build/signoff-ci/spare.tally ]; then
  read -r spare_passed spare_failed spare_failures < build/signoff-ci/spare.tally
  passed=$((passed + spare_passed))
  failed=$((failed + spare_failed))
  [ -n "${spare_failures}" ] && failures+=(${spare_failures})
else
  failed=$((failed + 1))
  failures+=("spare_group")
fi

# the grade's group
wait "${grade_pid}"
cat build/signoff-ci/grade.log
if [ -f build/signoff-ci/grade.tally ]; then
  read -r grade_passed grade_failed grade_failures < build/signoff-ci/grade.tally
  passed=$((passed + grade_passed))
  failed=$((failed + grade_failed))
  [ -n "${grade_failures}" ] && failures+=(${grade_failures})
else
  failed=$((failed + 1))
  failures+=("grade_group")
fi

echo
if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
