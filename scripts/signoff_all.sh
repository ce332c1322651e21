#!/usr/bin/env bash
# the whole sign-off of both products: each from its sources to GDS, the sign-off command and the project's own checks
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
  local config=$1 out=$2 cores=$3
  mkdir -p "$out"
  signoff run "$config" -j "$cores" --out "$out" > "$out.log" 2>&1
  cat "$out.log"
  tail -n 1 "$out.log" | grep -q "^SIGNOFF PASS"
}

# The frozen design, release 1.0, is signed off beside the ECO stages, which need only
# part of the cores until the views are written.
frozen_result() {
  wait "$frozen_job"
  local status=$?
  tail -n 40 build/signoff/frozen.log
  return $status
}

# views and abstract timing: several sessions of VIEWS_THREADS threads side by side
jobs=${VIEWS_JOBS:-3}

release_line() {
  step base-gds make --no-print-directory base-gds
  signoff_pass signoff/altona_dsr.toml build/signoff/frozen "${FROZEN_CORES:-4}" > /dev/null &
  frozen_job=$!
  step base make --no-print-directory check-base
  step release11 make --no-print-directory check-release11
  step gds make --no-print-directory gds
  step base-check-fails make --no-print-directory test-base
  step release11-check-fails make --no-print-directory test-release11
  step views make --no-print-directory -j "$jobs" views
  step signoff signoff_pass signoff/altona_dsr_eco.toml build/signoff/altona_dsr "${SIGNOFF_CORES:-10}"
  step frozen-signoff frozen_result
  step targets make --no-print-directory check-targets
  step layers make --no-print-directory check-layers GDS=build/flow/6_final.gds
  local release_stage
  release_stage=$(make --no-print-directory -s print-release-stage)
  step scan-flush make --no-print-directory scan-flush CHECK_DB=build/flow/6_final.odb \
    SCAN_REPORT=build/flow/reports/scan_chains_$release_stage.txt
  step reset-xcheck make --no-print-directory reset-xcheck CHECK_DB=build/flow/6_final.odb
  step vt-mix make --no-print-directory vt-mix CHECK_DB=build/flow/6_final.odb
  step check-abstract make --no-print-directory -j "$jobs" check-abstract
  step test-abstract make --no-print-directory test-abstract
  step ir-report make --no-print-directory ir-report
  step pictures make --no-print-directory pictures

  # Listed misses of the bench, if any, are run and shown, and counted as a failed step only
  # when one of them passes or cannot run.
  echo "=== bench-misses"
  make --no-print-directory eco-copies
  scripts/bench_misses.sh "$(make --no-print-directory -s print-latest-copy)"
  case $? in
    0) passed=$((passed + 1)); echo "=== bench-misses: pass, none listed" ;;
    1) echo "=== bench-misses: the listed misses still fail, as listed" ;;
    *) failed=$((failed + 1)); failures+=("bench-misses"); echo "=== bench-misses: FAIL" ;;
  esac
}

# The eight-bin derivative, release 2.0: its own synthesis, layout, views, sign-off and own
# checks. A flat run of about 20 GB, so it runs ahead of the 1.x line rather than beside it.
derivative() {
  local db=build/dsr8/flow/6_final.odb
  step dsr8-gds make --no-print-directory dsr8-gds
  step dsr8-views make --no-print-directory -j "$jobs" dsr8-views
  step dsr8-signoff signoff_pass signoff/altona_dsr8.toml build/signoff/altona_dsr8 "${SIGNOFF_CORES:-10}"
  step dsr8-targets make --no-print-directory dsr8-check-targets
  step dsr8-layers make --no-print-directory check-layers GDS=build/dsr8/flow/6_final.gds
  step dsr8-scan-flush make --no-print-directory dsr8-scan-flush CHECK_DB=$db SCAN_REPORT=build/dsr8/flow/reports/scan_chains_cts.txt
  step dsr8-reset-xcheck make --no-print-directory dsr8-reset-xcheck CHECK_DB=$db
  step dsr8-vt-mix make --no-print-directory dsr8-vt-mix CHECK_DB=$db
  step dsr8-check-abstract make --no-print-directory -j "$jobs" dsr8-check-abstract
  step dsr8-test-abstract make --no-print-directory dsr8-test-abstract
  step dsr8-ir-report make --no-print-directory dsr8-ir-report
  step dsr8-pictures make --no-print-directory dsr8-pictures PICTURE_DB=$db
  echo "=== dsr8-bench-misses"
  python3 scripts/bench_misses.py --work build/dsr8/bench_misses --list build/dsr8/copy/tests/misses.txt \
    --design build/dsr8/copy/design.json --bench-design build/dsr8/copy/design.json
  case $? in
    0) passed=$((passed + 1)); echo "=== dsr8-bench-misses: pass, none listed" ;;
    1) echo "=== dsr8-bench-misses: the listed misses still fail, as listed" ;;
    *) failed=$((failed + 1)); failures+=("dsr8-bench-misses"); echo "=== dsr8-bench-misses: FAIL" ;;
  esac
}

# all, or one product alone: 1.x or dsr8
case "${1:-all}" in
  all) derivative; release_line ;;
  1.x) release_line ;;
  dsr8) derivative ;;
  *) echo "unknown product $1"; exit 2 ;;
esac

echo
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
