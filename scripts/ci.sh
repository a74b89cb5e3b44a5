#!/usr/bin/env bash
# CI gate: runs every step, then fails if any failed
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Three chains run at once, so each step takes four threads unless told otherwise
export JOBS=${JOBS:-4}
export NUM_CORES=${NUM_CORES:-4}

# Sign-off's source checks run for both core-clock grades, 133 and 160 MHz, and for the six-lag derivative,
# with the partition's own testbench in RTL at both designs. They need no build, so the two grades' checks,
# which hold the mutants, run beside each other and beside the flow's chain: the flow through global
# placement, equivalence, the early checks at both grades and the partition bench on the synthesized
# netlist. Each chain runs its steps in order, JOBS threads a step.
sources=(
  "sources:make bench-signoff"
  "partition-bench:make bench-lane"
  "sources-lags6:make bench-signoff-lags6"
  "partition-bench-lags6:make bench-lane-lags6"
)
sources_160=(
  "sources-160:make bench-signoff-160"
)
flow=(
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
)

# One line per step in build/ci/NAME.result: PASS or FAIL and its time
run_chain() {
  for step in "$@"; do
    name=${step%%:*}
    command=${step#*:}
    start=$(date +%s)
    if $command > build/ci/$name.log 2>&1; then
      echo "PASS $name ($(( $(date +%s) - start )) s)" > build/ci/$name.result
    else
      echo "FAIL $name ($(( $(date +%s) - start )) s)" > build/ci/$name.result
    fi
  done
}

rm -f build/ci/*.result
run_chain "${sources[@]}" &
run_chain "${sources_160[@]}" &
run_chain "${flow[@]}"
wait

passed=0
failed=0
for step in "${sources[@]}" "${sources_160[@]}" "${flow[@]}"; do
  name=${step%%:*}
  echo "=== $name: ${step#*:}"
  if [ ! -f build/ci/$name.result ]; then
    echo "FAIL $name (no result)"
    failed=$((failed + 1))
  elif grep -q '^PASS' build/ci/$name.result; then
    cat build/ci/$name.result
    passed=$((passed + 1))
  else
    cat build/ci/$name.result
    failed=$((failed + 1))
  fi
  tail -n 15 build/ci/$name.log 2>/dev/null
done

echo "ci: $passed passed, $failed failed"
test $failed -eq 0
