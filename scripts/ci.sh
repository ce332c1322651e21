#!/usr/bin/env bash
# the checks that run on every landing; each step is counted, and a step that cannot run fails
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# the function checks of release 1.3 and of the derivative, with mutants and coverage
PRODUCT_FUNCTION=lock,design,bench,coverage,mutants

# signoff prints SIGNOFF PARTIAL for a passing --only or --early run
signoff_partial() {
  local config=$1 log=$2
  shift 2
  signoff run "$config" "$@" 2>&1 | tee "$log"
  tail -n 1 "$log" | grep -q "^SIGNOFF PARTIAL"
}

mkdir -p build/ci

# The function checks of release 1.0, of release 1.3 and of the eight-bin derivative run
# beside the derivative's synthesis and placement, which leave most cores idle until global
# placement. Their output is shown when they end.
step dsr6-copy make --no-print-directory dsr6-copy
step dsr8-copy make --no-print-directory dsr8-copy
signoff_partial signoff/altona_dsr.toml build/ci/function.log --only lock,design,bench -j 1 \
  --out build/signoff/ci_function > build/ci/function.out 2>&1 &
function_job=$!
signoff_partial signoff/altona_dsr6.toml build/ci/dsr6_function.log --only $PRODUCT_FUNCTION -j 3 \
  --out build/signoff/ci_dsr6_function > build/ci/dsr6_function.out 2>&1 &
dsr6_function_job=$!
signoff_partial signoff/altona_dsr8.toml build/ci/dsr8_function.log --only $PRODUCT_FUNCTION -j 3 \
  --out build/signoff/ci_dsr8_function > build/ci/dsr8_function.out 2>&1 &
dsr8_function_job=$!

job_result() {
  wait "$1"
  local status=$?
  cat "$2"
  return $status
}

step model-tests python3 -m pytest -q model
step dsr6-model-tests python3 -m pytest -q build/dsr6/copy/model
step dsr8-model-tests python3 -m pytest -q build/dsr8/copy/model
step layer-check make --no-print-directory test-layers
step dsr8-synthesis make --no-print-directory dsr8-synth
step dsr8-placement make --no-print-directory dsr8-place
step function job_result $function_job build/ci/function.out
step dsr6-function job_result $dsr6_function_job build/ci/dsr6_function.out
step dsr8-function job_result $dsr8_function_job build/ci/dsr8_function.out
step dsr8-early signoff_partial signoff/altona_dsr8.toml build/ci/dsr8_early.log --early build/dsr8/flow/3_place.odb -j 8 \
  --out build/signoff/ci_dsr8_early
step dsr8-targets make --no-print-directory dsr8-check-targets
step dsr8-target-check-fails make --no-print-directory dsr8-test-targets

echo
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
