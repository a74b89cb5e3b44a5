#!/usr/bin/env bash
# Sign-off of every level from a clean build: layout, the sign-off command, then the own checks
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${JOBS:-8}
# SIGNOFF_ARGS adds options to every sign-off run, such as --record
extra=${SIGNOFF_ARGS:-}

# One layout is signed off at both core-clock grades, 133 MHz (ttp_LEVEL) and 160 MHz (ttp_LEVEL_160).
# The sign-off runs go one after another, and the top's 160 MHz run reads the partition's of that grade.
# The checks that depend on the core period run at both grades.
steps=(
  "layout:make layout"
  "signoff-ttp_lane:signoff run signoff/ttp_lane.toml -j $jobs $extra"
  "signoff-ttp_lane_160:signoff run signoff/ttp_lane_160.toml -j $jobs $extra"
  "signoff-ttp_top:signoff run signoff/ttp_top.toml -j $jobs $extra"
  "signoff-ttp_top_160:signoff run signoff/ttp_top_160.toml -j $jobs $extra"
  "floorplan:make check-routed"
  "flat-timing:make check-flat-timing"
  "flat-timing-160:make check-flat-timing-160"
  "clock-tree:make check-clock-tree"
  "gray-buses:make check-gray-buses"
  "tm2-spacing:make check-tm2-spacing"
  "antenna:make check-antenna"
  "scan-shift:make check-scan check-scan-bad"
  "unknown-outputs:make check-x check-x-bad"
  "partition-bench-gates:make check-lane-gates check-lane-gates-bad"
  "idle-power:make check-idle-power check-idle-power-bad"
  "idle-power-160:make check-idle-power-160 check-idle-power-bad-160"
  "timing-agreement:make corr corr-bad"
  "timing-agreement-160:make corr-160 corr-bad-160"
  "spares:make check-spares check-spares-bad"
  "masks-refuses-bad:make check-gds-compare-bad"
  "four-lag-release:make check-release-hashes"
)
logs=build/signoff-all

# The six-lag derivative (VARIANT=lags6, make signoff-lags6) is signed off at 133 MHz alone, with the
# same own checks; the make calls below take the variant from the environment.
if [ "${VARIANT:-}" = lags6 ]; then
  steps=(
    "layout:make layout"
    "signoff-ttp_lane_lags6:signoff run signoff/ttp_lane_lags6.toml -j $jobs $extra"
    "signoff-ttp_top_lags6:signoff run signoff/ttp_top_lags6.toml -j $jobs $extra"
    "floorplan:make check-routed"
    "flat-timing:make check-flat-timing"
    "clock-tree:make check-clock-tree"
    "gray-buses:make check-gray-buses"
    "tm2-spacing:make check-tm2-spacing"
    "antenna:make check-antenna"
    "scan-shift:make check-scan check-scan-bad"
    "unknown-outputs:make check-x check-x-bad"
    "partition-bench-gates:make check-lane-gates check-lane-gates-bad"
    "idle-power:make check-idle-power check-idle-power-bad"
    "timing-agreement:make corr corr-bad"
    "spares:make check-spares check-spares-bad"
  )
  logs=build/signoff-all-lags6
fi
mkdir -p $logs

passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%%:*}
  command=${step#*:}
  echo "=== $name: $command"
  start=$(date +%s)
  if $command > $logs/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
  fi
  grep -E "^(SIGNOFF|PASS|FAIL|ERROR|PASSED|FAILED|idle_ratio|SCAN|XCHECK)" $logs/$name.log | tail -n 40
done

echo "signoff: $passed passed, $failed failed"
test $failed -eq 0
