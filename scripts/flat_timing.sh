#!/usr/bin/env bash
# Flat timing across the hierarchy in every mode and corner; fails on negative slack that
# signoff/pending does not list (rows "flat_timing_MODE_CORNER_setup" or "_hold"), and on a clock
# tree pin over the clock slew limit at the slow corner (60 ps, or CLOCK_SLEW_LIMIT_PS) that it does
# not list (row "clock_slew_MODE_SS")
#
# Usage: scripts/flat_timing.sh OUT_DIR
set -uo pipefail
out=$1
slew_limit=${CLOCK_SLEW_LIMIT_PS:-60}
mkdir -p "$out"
: > "$out/summary.txt"
failed=0
for mode in func shift bist; do
  for corner in SS TT FF; do
    line=$(FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out $PNR_RUN scripts/flat_timing.tcl 2>&1 \
      | tee "$out/${mode}_${corner}.log" | grep '^flat:')
    if [ -z "$line" ]; then
      echo "flat: $mode $corner did not finish" | tee -a "$out/summary.txt"
      failed=1
      continue
    fi
    echo "$line" | tee -a "$out/summary.txt"
    read -r _ _ _ _ setup _ hold <<< "$line"
    for kind in setup hold; do
      value=${!kind}
      if awk -v v="$value" 'BEGIN { exit !(v < 0) }'; then
        if grep -q "^flat_timing_${mode}_${corner}_$kind " signoff/pending; then
          echo "  $kind $value ps listed in signoff/pending"
        else
          echo "  $kind $value ps negative and not listed in signoff/pending"
          failed=1
        fi
      fi
    done

    # Clock slew at every tree pin, judged at the slow corner
    slew=$(grep '^slew:' "$out/${mode}_${corner}.log")
    if [ -z "$slew" ]; then
      echo "slew: $mode $corner not reported" | tee -a "$out/summary.txt"
      failed=1
      continue
    fi
    echo "$slew" | tee -a "$out/summary.txt"
    read -r _ _ _ worst pin _ <<< "$slew"
    if [ "$corner" = SS ] && awk -v v="$worst" -v l="$slew_limit" 'BEGIN { exit !(v > l) }'; then
      if grep -q "^clock_slew_${mode}_SS " signoff/pending; then
        echo "  clock slew $worst ps at $pin listed in signoff/pending"
      else
        echo "  clock slew $worst ps at $pin over $slew_limit ps and not listed in signoff/pending"
        failed=1
      fi
    fi
  done
done
exit $failed
