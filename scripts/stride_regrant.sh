#!/usr/bin/env bash
# Grant strides after a stride write while the tenant is granted from its recent picks
#
# Usage: scripts/stride_regrant.sh OUT_DIR
# Builds the slice bench with a probe bound into the scheduler (scripts/stride_refunds/grant_probe.sv)
# and runs +test=stride_regrant. The probe counts a bench error for every grant picked after a
# stride write to its tenant that carries another stride than the register holds. Fails when the
# run does not finish, when the probe sees no grant, when the bench reports any other error, or
# when any such grant is found.
set -uo pipefail
out=$1
mkdir -p "$out"

# Build the slice bench with the probe
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/tmr_slice.json'))['files']))")
echo "stride_regrant: building the slice bench with the grant probe"
verilator --binary --timing --timescale 1ns/1ps --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module tmr_slice_tb -o bench --Mdir "$out/obj" \
  -Itb -Irtl scripts/scan_shift/clock_gate.sv macros/*.sv $rtl tb/tmr_slice_tb.sv scripts/stride_refunds/grant_probe.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# Run the stride writes
echo "stride_regrant: running +test=stride_regrant"
timeout 120 "$out/obj/bench" +test=stride_regrant > "$out/run.log" 2>&1
errors=$(awk '/^SUMMARY slice stride_regrant/ { print $(NF - 1) }' "$out/run.log")
if [ -z "$errors" ]; then
  echo "stride_regrant: the run did not finish"
  tail -5 "$out/run.log"
  exit 1
fi
picks=$(grep -c "^GRANT_PICK" "$out/run.log")
late=$(grep -c "^GRANT_LATE" "$out/run.log")
echo "stride_regrant: $picks grants, $late picked after a stride write with the stride from before it"
if [ "$picks" -eq 0 ]; then
  echo "stride_regrant: the probe saw no grant"
  exit 1
fi
if [ "$errors" -ne "$late" ]; then
  grep "^ERROR" "$out/run.log" | grep -v "after its stride write" | head -5 | sed "s/^/stride_regrant:   /"
  echo "stride_regrant: failed with $((errors - late)) other errors"
  exit 1
fi
if [ "$late" -eq 0 ]; then
  echo "stride_regrant: every grant after a stride write carries the new stride"
  exit 0
fi
grep "after its stride write" "$out/run.log" | head -3 | sed "s/^/stride_regrant:   /"
echo "stride_regrant: failed, $late grants carry the stride from before the write"
exit 1
