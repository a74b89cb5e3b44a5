#!/usr/bin/env bash
# CI gate: runs every step, then fails if any failed
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Sign-off's source checks and early checks run for both core-clock grades, 133 and 160 MHz, and the
# partition's own testbench at both, in RTL and on the synthesized netlist. The six-lag derivative adds its
# lock, design and bench checks and the partition bench in RTL.
steps=(
  "sources:make bench-signoff"
  "sources-160:make bench-signoff-160"
  "partition-bench:make bench-lane"
  "flow:make ci-flow"
  "equivalence:make eq-lane"
  "equivalence-refuses-bad:make eq-lane-bad"
  "early-lane:make early-lane"
  "partition-bench-gates:make check-lane-gates-synth"
  "early-lane-160:make early-lane-160"
  "early-top:make early-top"
  "early-top-160:make early-top-160"
  "floorplan:make check-floorplan"
  "antenna-refuses-bad:make check-antenna-bad"
  "sources-lags6:make bench-signoff-lags6"
  "partition-bench-lags6:make bench-lane-lags6"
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
