#!/usr/bin/env bash
# The sign-off command's whole run at both levels, the idle and partial-load power runs, and the
# project's own checks; every step runs, and the script fails if any of them failed
set -uo pipefail
out=build/signoff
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

# The slice first: the top reads its run
step slice signoff run signoff/tmr_slice.toml -j 4
step slice_idle signoff run signoff/tmr_slice.idle.toml --only power --out $out/tmr_slice-idle -j 4
step slice_partial signoff run signoff/tmr_slice.partial.toml --only power --out $out/tmr_slice-partial -j 4
step top signoff run signoff/tmr_top.toml -j 4
step top_idle signoff run signoff/tmr_top.idle.toml --only power --out $out/tmr_top-idle -j 4
step top_partial signoff run signoff/tmr_top.partial.toml --only power --out $out/tmr_top-partial -j 4

# Targets that the command does not measure, and checks of the project's own
step power_ratios python3 scripts/power_ratios.py $out
step own_checks make own-checks

echo "signoff: failed steps: ${failed[*]:-none}"
[ "${#failed[@]}" -eq 0 ]
