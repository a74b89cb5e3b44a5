#!/usr/bin/env bash
# Sign-off of every level from a clean build: layout, the sign-off command, then the own checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff-all
jobs=${JOBS:-8}

steps=(
  "layout:make layout"
  "signoff-ttp_lane:signoff run signoff/ttp_lane.toml -j $jobs"
  "signoff-ttp_top:signoff run signoff/ttp_top.toml -j $jobs"
  "floorplan:make check-final"
  "flat-timing:make check-flat-timing"
  "clock-tree:make check-clock-tree"
  "gray-buses:make check-gray-buses"
  "tm2-spacing:make check-tm2-spacing"
  "antenna:make check-antenna"
  "scan-shift:make check-scan check-scan-bad"
  "unknown-outputs:make check-x check-x-bad"
  "idle-power:make check-idle-power check-idle-power-bad"
  "timing-agreement:make corr corr-bad"
  "spares:make check-spares check-spares-bad"
  "masks:make check-gds-compare check-gds-compare-bad"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%%:*}
  command=${step#*:}
  echo "=== $name: $command"
  if $command > build/signoff-all/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
  fi
  grep -E "^(SIGNOFF|PASS|FAIL|ERROR|PASSED|FAILED|idle_ratio|SCAN|XCHECK)" build/signoff-all/$name.log | tail -n 40
done

echo "signoff: $passed passed, $failed failed"
test $failed -eq 0
