#!/usr/bin/env bash
# Label steps under random credit holds
#
# Usage: scripts/label_holds.sh OUT_DIR
# Runs the slice bench's holds run on two cases whose turns start more strides below the last
# label than the specification allows, and on one case with few buckets that must pass. Fails
# when a run does not finish, or fails for another reason, or when signoff/pending does not
# list the miss as "label_step_holds".
set -uo pipefail
out=$1
mkdir -p "$out"

# Build the slice bench with the macro models and the clock gate's behaviour
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/tmr_slice.json'))['files']))")
echo "label_holds: building the slice bench"
verilator --binary --timing --timescale 1ns/1ps --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module tmr_slice_tb -o bench --Mdir "$out/obj" \
  -Itb -Irtl scripts/scan_shift/clock_gate.sv macros/*.sv $rtl tb/tmr_slice_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

failed=0
missed=0
runs=(
  "miss_seed127:+hold_pct=77 +seed=127 +buckets=24 +tmask=0111 +per_bucket=2"
  "miss_seed9:+hold_pct=77 +seed=9 +buckets=32 +tmask=1111 +per_bucket=2"
  "pass_seed5:+hold_pct=77 +seed=5 +buckets=16 +tmask=1111 +per_bucket=2"
)
for entry in "${runs[@]}"; do
  name=${entry%%:*}
  args=${entry#*:}
  log="$out/$name.log"
  echo "label_holds: running $name ($args)"
  timeout 120 "$out/obj/bench" +test=holds $args > "$log" 2>&1
  lowest=$(awk '/^FIGURE lowest_label_step/ { print $3 }' "$log")
  errors=$(awk '/^SUMMARY slice holds/ { print $(NF - 1) }' "$log")
  if [ -z "$lowest" ] || [ -z "$errors" ]; then
    echo "label_holds: $name did not finish: no lowest step or no summary in its log"
    failed=1
    continue
  fi
  echo "label_holds: $name lowest step $lowest strides, $errors errors"
  if grep -q "^BENCH PASS" "$log"; then
    continue
  fi

  # A run counts as the listed miss only when every error it printed is a low turn step
  low=$(grep -c "^ERROR.*strides below its last label" "$log")
  other=$(grep "^ERROR" "$log" | grep -vc "strides below its last label")
  if [ "$low" -gt 0 ] && [ "$other" -eq 0 ] && [ "$low" -eq "$errors" ]; then
    grep "^ERROR" "$log" | head -3 | sed "s/^/label_holds:   /"
    missed=1
  else
    echo "label_holds: $name failed for another reason than the label step"
    grep "^ERROR" "$log" | head -5 | sed "s/^/label_holds:   /"
    failed=1
  fi
done

if [ "$missed" = 1 ]; then
  if grep -q "^label_step_holds " signoff/pending; then
    echo "label_holds: turn steps below the specification's limit, listed in signoff/pending"
  else
    echo "label_holds: turn steps below the specification's limit, not listed in signoff/pending"
    failed=1
  fi
fi
exit $failed
