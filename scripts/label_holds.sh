#!/usr/bin/env bash
# Label steps under random credit holds
#
# Usage: scripts/label_holds.sh OUT_DIR
# Runs the slice bench's holds run on cases whose turns started below the tenant's last label
# before the walker kept each tenant's last time, and fails unless every run passes with each
# turn starting at least one stride above the last label.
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
runs=(
  "seed127:+hold_pct=77 +seed=127 +buckets=24 +tmask=0111 +per_bucket=2"
  "seed9:+hold_pct=77 +seed=9 +buckets=32 +tmask=1111 +per_bucket=2"
  "seed5:+hold_pct=77 +seed=5 +buckets=16 +tmask=1111 +per_bucket=2"
  "seed18:+hold_pct=68 +seed=18 +buckets=24 +tmask=e69992 +per_bucket=1"
  "seed10:+hold_pct=60 +seed=10 +buckets=24 +tmask=2ac719 +per_bucket=2"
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
  if ! grep -q "^BENCH PASS" "$log" || [ "$lowest" -lt 1 ]; then
    grep "^ERROR" "$log" | head -3 | sed "s/^/label_holds:   /"
    failed=1
  fi
done

if [ "$failed" = 0 ]; then
  echo "label_holds: every turn starts at least one stride above its tenant's last label"
fi
exit $failed
