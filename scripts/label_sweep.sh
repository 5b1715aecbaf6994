#!/usr/bin/env bash
# Sweep of the slice bench's holds run over seeds, buckets, credit holds and tenant masks
#
# Usage: scripts/label_sweep.sh OUT_DIR RUNS TIMER_CHOICES
# Run N uses seed N, (N mod 4 + 1) x 8 buckets, 50 + (N mod 45) percent of credits held, the tenant
# mask (N x 2654435761 mod 16777215) + 1 and N mod TIMER_CHOICES + 1 timers a bucket. Prints how
# many runs failed, the lowest step of each run, and how many runs found the entry pool full.
# Run 64 used RUNS 300 with TIMER_CHOICES 3, and RUNS 400 with TIMER_CHOICES 2.
set -uo pipefail
out=$1
runs=$2
choices=$3
mkdir -p "$out/logs"

# Build the slice bench
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/tmr_slice.json'))['files']))")
echo "label_sweep: building the slice bench"
verilator --binary --timing --timescale 1ns/1ps --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module tmr_slice_tb -o bench --Mdir "$out/obj" \
  -Itb -Irtl scripts/scan_shift/clock_gate.sv macros/*.sv $rtl tb/tmr_slice_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# Run the sweep, four runs at a time
echo "label_sweep: $runs runs"
sweep_run() {
  local n=$1
  local mask
  mask=$(printf "%x" $(( (n * 2654435761) % 16777215 + 1 )))
  timeout 120 "$out/obj/bench" +test=holds +seed="$n" +buckets=$(( (n % 4 + 1) * 8 )) +hold_pct=$(( 50 + n % 45 )) \
    +tmask="$mask" +per_bucket=$(( n % choices + 1 )) > "$out/logs/$n.log" 2>&1
}
export -f sweep_run
export out choices
seq 1 "$runs" | xargs -P 4 -I{} bash -c 'sweep_run {}'

# Summarize
failed=$(grep -L "^BENCH PASS" "$out"/logs/*.log | wc -l)
full=$(grep -l "status 4" "$out"/logs/*.log | wc -l)
unread=$(grep -L "^FIGURE lowest_label_step" "$out"/logs/*.log | wc -l)
echo "label_sweep: $failed of $runs runs failed, $full found the entry pool full, $unread printed no lowest step"
echo "label_sweep: lowest steps (count, strides):"
grep -h "^FIGURE lowest_label_step" "$out"/logs/*.log | awk '{ print $3 }' | sort -n | uniq -c
[ "$unread" -eq 0 ]
