#!/usr/bin/env bash
# Flat timing across the hierarchy in every mode and corner; fails on negative slack that
# signoff/pending does not list (rows "flat_timing_MODE_CORNER_setup" or "_hold")
#
# Usage: scripts/flat_timing.sh OUT_DIR
set -uo pipefail
out=$1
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
  done
done
exit $failed
