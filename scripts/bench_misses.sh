#!/usr/bin/env bash
# Listed misses of the bench in three lists: the frozen RTL's own, the runs of the latest
# ECO copy that the frozen RTL fails, since only the patched RTL passes them, and those
# that the copy itself still lists. scripts/bench_misses.py exits 1 while a listed miss
# still fails, 3 when one now passes, 2 when it cannot run and 0 when none is listed;
# this script exits with the worst of the three, in the order 2, 3, 1, 0.
set -uo pipefail
cd "$(dirname "$0")/.."

copy=${1:?usage: scripts/bench_misses.sh ECO_COPY_FOLDER [WORK_FOLDER]}
work=${2:-build/bench_misses}
status=0

check() {
  local name=$1 list=$2 design=$3 bench=$4
  echo "--- $list, RTL of $design, bench of $bench"
  python3 scripts/bench_misses.py --work "$work/$name" --list "$list" --design "$design" --bench-design "$bench"
  case $? in
    0) ;;
    1) ((status == 0)) && status=1 ;;
    3) ((status != 2)) && status=3 ;;
    *) status=2 ;;
  esac
}

check frozen tests/misses.txt design.json design.json
check frozen_eco eco/misses_frozen.txt design.json "$copy/design.json"
check copy "$copy/tests/misses.txt" "$copy/design.json" "$copy/design.json"
exit $status
