#!/usr/bin/env bash
# the whole sign-off: the design from its sources to GDS, the sign-off command and the project's own checks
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

# an open item on the pending list gives SIGNOFF OPEN, which is not a sign-off
signoff_pass() {
  mkdir -p build/signoff
  signoff run signoff/altona_dsr.toml -j "${SIGNOFF_CORES:-10}" 2>&1 | tee build/signoff/signoff_all.log
  tail -n 1 build/signoff/signoff_all.log | grep -q "^SIGNOFF PASS"
}

# views and abstract timing: several sessions of VIEWS_THREADS threads side by side
jobs=${VIEWS_JOBS:-3}

step gds make --no-print-directory gds
step base make --no-print-directory check-base
step base-check-fails make --no-print-directory test-base
step views make --no-print-directory -j "$jobs" views
step signoff signoff_pass
step targets make --no-print-directory check-targets
step layers make --no-print-directory check-layers GDS=build/flow/6_final.gds
step scan-flush make --no-print-directory scan-flush CHECK_DB=build/flow/6_final.odb SCAN_REPORT=build/flow/reports/scan_chains_cts.txt
step reset-xcheck make --no-print-directory reset-xcheck CHECK_DB=build/flow/6_final.odb
step vt-mix make --no-print-directory vt-mix CHECK_DB=build/flow/6_final.odb
step check-abstract make --no-print-directory -j "$jobs" check-abstract
step test-abstract make --no-print-directory test-abstract
step ir-report make --no-print-directory ir-report
step pictures make --no-print-directory pictures

# Listed misses of the bench, if any, are run and shown, and counted as a failed step only
# when one of them passes or cannot run.
echo "=== bench-misses"
python3 scripts/bench_misses.py --work build/bench_misses
case $? in
  0) passed=$((passed + 1)); echo "=== bench-misses: pass, none listed" ;;
  1) echo "=== bench-misses: the listed misses still fail, as listed" ;;
  *) failed=$((failed + 1)); failures+=("bench-misses"); echo "=== bench-misses: FAIL" ;;
esac

echo
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
