#!/usr/bin/env bash
# Runs a patch stage until it ends, or fails for a reason other than a pin without an access
# point (DRT-1231). Each such pin is added to the stage's list of pins, and the next attempt
# routes the pin's net again beside the nets that the patch touched (flow/patch.tcl).
# usage: patch_attempts.sh LOG PINS ATTEMPTS COMMAND...
set -uo pipefail
log=$1
pins=$2
attempts=$3
shift 3

rm -f "$pins"
for ((attempt = 1; attempt <= attempts; attempt++)); do
  if "$@"; then
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log" 2>/dev/null | head -n 1)
  if [[ -z $pin ]]; then
    echo "patch_attempts: attempt $attempt failed, and not on a pin without an access point: see $log" >&2
    exit 1
  fi
  if [[ -f $pins ]] && grep -qxF -- "$pin" "$pins"; then
    echo "patch_attempts: attempt $attempt stopped again at pin $pin, whose net was routed again" >&2
    exit 1
  fi
  echo "$pin" >> "$pins"
  cp "$log" "${log%.log}_attempt$attempt.log"
  echo "patch_attempts: attempt $attempt stopped at pin $pin without an access point; the next attempt routes its net again"
done
echo "patch_attempts: the stage did not end in $attempts attempts" >&2
exit 1
