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

# Check the lock, the design description, the bench and the mutants at both levels, beside the flow
mkdir -p build/ci
# The top's mutants run the whole engine's bench and take longest, so they get more jobs
signoff_level() {
  signoff run "signoff/$1.toml" --only lock,design,bench,mutants --out "build/ci/signoff_$1" -j "$2"
}
signoff_level tmr_slice 4 > build/ci/signoff_slice.log 2>&1 &
slice_job=$!
signoff_level tmr_top 6 > build/ci/signoff_top.log 2>&1 &
top_job=$!

# Take both levels through detailed routing to GDS at full size
check place_slice make place-tmr_slice
check slack_slice placed_slack tmr_slice
check route_slice make final-tmr_slice
check place_top make place-tmr_top
check slack_top placed_slack tmr_top
check route_top make final-tmr_top

# Hold the placed layouts to the constraints and the floorplan targets, the routed ones to the routing rules
check early make early
check floorplan make check-floorplan
check routed make check-route

# Prove each level's last netlist equal to its RTL
check equivalence make equivalence

# Collect the sign-off checks that ran beside the flow
collect() {
  local name=$1 job=$2
  echo "ci: $name"
  if wait "$job"; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log"
  fi
}
collect signoff_slice "$slice_job"
collect signoff_top "$top_job"

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
