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

# signoff prints SIGNOFF PARTIAL for a passing --only or --early run
signoff_partial() {
  local config=$1 log=$2
  shift 2
  signoff run "$config" "$@" 2>&1 | tee "$log"
  tail -n 1 "$log" | grep -q "^SIGNOFF PARTIAL"
}

mkdir -p build/ci

# The function checks of the frozen design and of the ECO's copy run beside synthesis and
# placement, which leave most cores idle until global placement. Their output is shown
# when they end.
step eco-copies make --no-print-directory eco-copies
signoff_partial signoff/altona_dsr.toml build/ci/function.log --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/ci_function > build/ci/function.out 2>&1 &
function_job=$!
signoff_partial signoff/altona_dsr_eco.toml build/ci/eco_function.log --only lock,design,bench -j 2 \
  --out build/signoff/ci_eco_function > build/ci/eco_function.out 2>&1 &
eco_function_job=$!

job_result() {
  wait "$1"
  local status=$?
  cat "$2"
  return $status
}

step model-tests python3 -m pytest -q model
step eco-model-tests python3 -m pytest -q "$(make --no-print-directory -s print-latest-copy)/model"
step layer-check make --no-print-directory test-layers
step synthesis make --no-print-directory -j 3 synth
step placement make --no-print-directory place
step function job_result $function_job build/ci/function.out
step eco-function job_result $eco_function_job build/ci/eco_function.out
step early signoff_partial signoff/altona_dsr.toml build/ci/early.log --early build/flow/3_place.odb -j 8 --out build/signoff/ci_early
step targets make --no-print-directory check-targets
step target-check-fails make --no-print-directory test-targets

echo
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
