#!/usr/bin/env bash
# The two 6-cycle targets measured on the RTL over the bench's load runs
#
# Usage: scripts/six_cycle.sh OUT_DIR
# Builds the bench with monitors bound into the walker and the scheduler (scripts/six_cycle/),
# runs the workload, capacity and fairness runs, and fails when a run fails or a monitor measures
# nothing, or when a largest count exceeds 6 cycles and signoff/pending does not list it.
set -uo pipefail
out=$1
mkdir -p "$out"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/tmr_top.json'))['files']))")
verilator --binary --timing --timescale 1ns/1ps --build-jobs 8 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module tmr_tb -o bench --Mdir "$out/obj" \
  -Imodel -Itb -Irtl scripts/scan_shift/clock_gate.sv macros/*.sv $rtl model/tmr_model_pkg.sv tb/tmr_tap_driver.sv tb/tmr_tb.sv \
  scripts/six_cycle/monitors.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
failed=0
for run in "+test=workload +seed=1" "+test=capacity +seed=5" "+test=fairness +seed=9"; do
  name=$(echo "$run" | sed 's/+test=\([a-z]*\).*/\1/')
  "$out/obj/bench" $run +period_ns=0.833 > "$out/$name.log" 2>&1
  grep -q "^BENCH PASS" "$out/$name.log" || { echo "six_cycle: the $name run failed"; failed=1; }
done
read -r walker scheduler reports <<< "$(awk '
     /^SIXCYCLE walker/ { for (i = 1; i <= NF; i++) if ($i == "most") w = (w > $(i+1) ? w : $(i+1)); n++ }
     /^SIXCYCLE scheduler/ { for (i = 1; i <= NF; i++) if ($i == "most") s = (s > $(i+1) ? s : $(i+1)); m++ }
     END { print w + 0, s + 0, (n > 0 && m > 0) }' "$out"/*.log)"
echo "six_cycle: next head read at most $walker cycles after the previous bucket's last entry"
echo "six_cycle: a picked tenant competes again at most $scheduler cycles after its pick"
if [ "$reports" != 1 ]; then
  echo "six_cycle: a monitor reported nothing"
  failed=1
fi
# A miss fails unless signoff/pending lists it as "six_cycle_walker" or "six_cycle_scheduler"
for target in walker scheduler; do
  value=${!target}
  if [ "$value" -gt 6 ]; then
    if grep -q "^six_cycle_$target " signoff/pending; then
      echo "six_cycle: $target $value cycles, listed in signoff/pending"
    else
      echo "six_cycle: $target $value cycles, over 6 and not listed in signoff/pending"
      failed=1
    fi
  fi
done
exit $failed
