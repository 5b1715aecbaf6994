#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

# Run one check, count it and keep its log
check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  mkdir -p build/ci
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED, last lines of $log:"
    tail -25 "$log"
  fi
}

# Hold a block's placed setup slack to zero unless signoff/pending lists the miss
placed_slack() {
  local block=$1
  local line
  line=$(grep -P '^7_detail_place\t' "build/$block/figures.tsv" | tail -1)
  if [ -z "$line" ]; then
    echo "no placed figures for $block"
    return 1
  fi
  local wns
  wns=$(echo "$line" | cut -f2)
  echo "$block placed setup slack $wns ps"
  if awk -v w="$wns" 'BEGIN { exit !(w >= 0) }'; then
    return 0
  fi
  if grep -q "^placed_setup_$block " signoff/pending; then
    echo "listed in signoff/pending: $(grep "^placed_setup_$block " signoff/pending)"
    return 0
  fi
  echo "negative slack not listed in signoff/pending"
  return 1
}

# Lint the RTL of both levels
check lint make lint

# Check the lock, the design description and the bench at both levels
check signoff_slice signoff run signoff/tmr_slice.toml --only lock,design,bench,mutants --out build/ci/signoff_slice -j 4
check signoff_top signoff run signoff/tmr_top.toml --only lock,design,bench,mutants --out build/ci/signoff_top -j 4

# Take both levels through placement at full size
check place_slice make place-tmr_slice
check views_slice make views
check place_top make place-tmr_top
check slack_slice placed_slack tmr_slice
check slack_top placed_slack tmr_top

# Hold the placed layouts to the constraints and the floorplan targets
check early make early
check floorplan make check-floorplan

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
