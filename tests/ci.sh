#!/usr/bin/env bash
# Runs every CI step in order, prints one line per step and a count at the end.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_steps=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

verdict() {
  local log=$1
  grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$log"
}

signoff_only() {
  local level=$1 checks=$2 out=$3
  signoff run "signoff/$level.toml" --only "$checks" --out "build/signoff/$out" | tee "build/ci/$out.verdict"
  verdict "build/ci/$out.verdict"
}

signoff_early() {
  local level=$1 input=$2
  signoff run "signoff/$level.toml" --early "$input" | tee "build/ci/early_$level.verdict"
  verdict "build/ci/early_$level.verdict"
}

# MODEL AND CASES
step model_unit python3 tests/test_model.py
step model_cases python3 tests/run_cases.py --build-dir build/cases
step model_cases_selftest bash -c '! python3 tests/run_cases.py --build-dir build/cases --selftest'

# BENCH, COVERAGE AND MUTANTS ON RTL
step top_bench signoff_only glm_top lock,design,bench,coverage,mutants ci_top_bench
step lane_bench signoff_only glm_lane lock,design,bench,mutants ci_lane_bench
step random_start make random-start
step random_start_selftest make random-start-selftest

# LANE FLOW THROUGH PLACEMENT AND EQUIVALENCE
step lane_place make lane-place
step lane_checks make lane-check
step lane_equivalence make lane-eq
step lane_floorplan_check make floorplan-check-lane
step lane_early signoff_early glm_lane build/glm_lane/glm_lane_place.def

# LANE TO ITS ECO STAGE, THE STAGE'S AND THE VIEWS' SELF-TESTS
step lane_abstract make lane-abstract
step eco_selftest make eco-selftest
step views_selftest make views-selftest

# TOP ON THE LANE'S VIEWS
step top_place make top-place
step top_floorplan_check make floorplan-check-top
step floorplan_check_selftest make floorplan-check-fails
step top_early signoff_early glm_top build/glm_top/glm_top_place.def

# OWN CHECKS: SELF-TESTS, SCAN AND RESET
step scripts_selftest make check-scripts-selftest
step utilization make check-utilization
step scan_shift_lane make scan-shift-lane
step scan_selftest make scan-selftest
step reset_x make reset-x
step reset_x_selftest make reset-x-selftest

# SCAN TEST GENERATION: CELL MODELS, THE SMALL CIRCUIT AND PLANTED FAULTS, STUCK-AT AND TRANSITION
step scan_test_selftest make scan-test-selftest
step transition_test_selftest make transition-test-selftest
step memory_fold make memory-fold
step memory_fold_selftest make memory-fold-selftest

# MEMORY TEST: PLANTED FAULTS ON RTL AND THE BENCH'S SELF-TEST
step mbist_faults make mbist-faults
step mbist_faults_selftest make mbist-faults-selftest

echo "ci: failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
