#!/usr/bin/env bash
# CI gate: runs every step, then fails if any failed
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# The layout's base is built from release 1.2's RTL, taken from the repository's history. CI takes the
# RTL in rtl/ through synthesis, placement and the equivalence proof instead, so it needs no history.
export RTL_DIR=rtl

steps=(
  "sources:make bench-signoff"
  "flow:make ci-flow"
  "equivalence:make eq-lane"
  "equivalence-refuses-bad:make eq-lane-bad"
  "early-lane:make early-lane"
  "early-top:make early-top"
  "floorplan:make check-floorplan"
  "antenna-refuses-bad:make check-antenna-bad"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%%:*}
  command=${step#*:}
  echo "=== $name: $command"
  start=$(date +%s)
  if $command > build/ci/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
  fi
  tail -n 15 build/ci/$name.log
done

echo "ci: $passed passed, $failed failed"
test $failed -eq 0
