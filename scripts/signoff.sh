#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks

# The sign-off command's whole run at both levels, the idle and partial-load power runs, and the
# project's own checks; every step runs, and the script fails if any of them failed.
# The top's run starts after the slice's has ended: it reads the slice's report when it starts, for its
# levels check and for the slice's power in its power and IR checks.
set -uo pipefail
out=build/signoff
record=${SIGNOFF_RECORD:---record}
failed=()

step() {
  local name=$1
  shift
  echo "signoff: $name"
  if "$@"; then
    echo "signoff: $name done"
  else
    echo "signoff: $name FAILED"
    failed+=("$name")
  fi
}

# Run several steps at once, and collect their results
declare -A running=()
start() {
  local name=$1
  shift
  echo "signoff: $name started"
  "$@" > "$out/$name.log" 2>&1 &
  running[$name]=$!
}
collect() {
  local name
  for name in "${!running[@]}"; do
    if wait "${running[$name]}"; then
      echo "signoff: $name done"
    else
      echo "signoff: $name FAILED (see $out/$name.log)"
      failed+=("$name")
    fi
    tail -n 1 "$out/$name.log"
  done
  running=()
}
mkdir -p $out

# The slice's whole run, beside the project's own checks, which need no report
jobs=${SIGNOFF_JOBS:-5}
start slice signoff run signoff/tmr_slice.toml -j $jobs $record
start own_checks make own-checks THREADS=4
collect

# The top's whole run, beside the slice's idle and partial-load power runs
start top signoff run signoff/tmr_top.toml -j $jobs $record
start slice_idle signoff run signoff/tmr_slice.idle.toml --only power --out $out/tmr_slice-idle -j 2
start slice_partial signoff run signoff/tmr_slice.partial.toml --only power --out $out/tmr_slice-partial -j 2
collect

# The top's idle and partial-load power, then the targets that need the power reports
start top_idle signoff run signoff/tmr_top.idle.toml --only power --out $out/tmr_top-idle -j 2
start top_partial signoff run signoff/tmr_top.partial.toml --only power --out $out/tmr_top-partial -j 2
start ir_spread bash scripts/ir_spread.sh build/own/ir_spread
collect
step power_ratios python3 scripts/power_ratios.py $out

echo "signoff: failed steps: ${failed[*]:-none}"
[ "${#failed[@]}" -eq 0 ]
