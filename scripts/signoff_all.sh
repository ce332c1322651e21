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

# views and abstract timing: several sessions of VIEWS_THREADS threads side by side
jobs=${VIEWS_JOBS:-3}

# One product from its copy to GDS, views, sign-off and own checks: dsr6 for release 1.3,
# dsr8 for the eight-bin derivative. Each is a flat run of about 20 GB, so they run one
# after the other.
product() {
  local name=$1 config=$2
  local db=build/$name/flow/6_final.odb
  step $name-gds make --no-print-directory $name-gds
  step $name-views make --no-print-directory -j "$jobs" $name-views
  step $name-signoff signoff_pass $config build/signoff/altona_$name "${SIGNOFF_CORES:-10}"
  step $name-targets make --no-print-directory $name-check-targets
  step $name-layers make --no-print-directory check-layers GDS=build/$name/flow/6_final.gds
  step $name-scan-flush make --no-print-directory $name-scan-flush CHECK_DB=$db SCAN_REPORT=build/$name/flow/reports/scan_chains_cts.txt
  step $name-reset-xcheck make --no-print-directory $name-reset-xcheck CHECK_DB=$db
  step $name-vt-mix make --no-print-directory $name-vt-mix CHECK_DB=$db
  step $name-check-abstract make --no-print-directory -j "$jobs" $name-check-abstract
  step $name-test-abstract make --no-print-directory $name-test-abstract
  step $name-ir-report make --no-print-directory $name-ir-report
  step $name-pictures make --no-print-directory $name-pictures PICTURE_DB=$db
  echo "=== $name-bench-misses"
  python3 scripts/bench_misses.py --work build/$name/bench_misses --list build/$name/copy/tests/misses.txt \
    --design build/$name/copy/design.json --bench-design build/$name/copy/design.json
  case $? in
    0) passed=$((passed + 1)); echo "=== $name-bench-misses: pass, none listed" ;;
    1) echo "=== $name-bench-misses: the listed misses still fail, as listed" ;;
    *) failed=$((failed + 1)); failures+=("$name-bench-misses"); echo "=== $name-bench-misses: FAIL" ;;
  esac
}

# both, or one product alone
case "${1:-all}" in
  all) product dsr8 signoff/altona_dsr8.toml; product dsr6 signoff/altona_dsr6.toml ;;
  dsr6) product dsr6 signoff/altona_dsr6.toml ;;
  dsr8) product dsr8 signoff/altona_dsr8.toml ;;
  *) echo "unknown product $1"; exit 2 ;;
esac

echo
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
