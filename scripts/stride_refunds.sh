#!/usr/bin/env bash
# Scheduler time against the last label after stride writes under queued grants
#
# Usage: scripts/stride_refunds.sh OUT_DIR
# Builds the slice bench with a probe bound into the scheduler (scripts/stride_refunds/), runs
# +test=stride_refunds, and compares after each round the scheduler's time for the tenant with the
# tenant's last label. Fails when the run does not finish, reports an error or prints no round,
# or when in any round the scheduler's time does not lie exactly one stride of the last labelling
# grant above the last label.
set -uo pipefail
out=$1
mkdir -p "$out"

# Build the slice bench with the probe
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/tmr_slice.json'))['files']))")
echo "stride_refunds: building the slice bench with the scheduler probe"
verilator --binary --timing --timescale 1ns/1ps --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module tmr_slice_tb -o bench --Mdir "$out/obj" \
  -Itb -Irtl scripts/scan_shift/clock_gate.sv macros/*.sv $rtl tb/tmr_slice_tb.sv scripts/stride_refunds/probe.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# Run the stride writes
echo "stride_refunds: running +test=stride_refunds"
timeout 120 "$out/obj/bench" +test=stride_refunds > "$out/run.log" 2>&1
if ! grep -q "^SUMMARY slice stride_refunds" "$out/run.log"; then
  echo "stride_refunds: the run did not finish"
  tail -5 "$out/run.log"
  exit 1
fi
bench=0
if ! grep -q "^BENCH PASS" "$out/run.log"; then
  bench=1
  grep "^ERROR" "$out/run.log" | head -5 | sed "s/^/stride_refunds:   /"
fi

# Compare each round's last label with the scheduler's time printed last before it
python3 - "$out/run.log" <<'PY'
import sys

time = None
rounds = 0
off = 0
for line in open(sys.argv[1]):
    fields = line.split()
    if line.startswith("SCHEDULER_VT"):
        time = int(fields[3], 16)
    elif line.startswith("STRIDE_ROUND"):
        if time is None:
            print("stride_refunds: a round before any scheduler time")
            sys.exit(2)
        label = int(fields[5], 16)
        stride = int(fields[9])
        gap = (time - label) % (1 << 32)
        signed = gap - (1 << 32) if gap >= 1 << 31 else gap
        rounds += 1
        if stride == 0:
            print(f"stride_refunds: round {fields[1]}, the bench cannot tell the last label's grant stride")
            off += 1
            continue
        print(f"stride_refunds: round {fields[1]}, last label {label:08x}, scheduler time {time:08x}, "
              f"{signed} above the label against the grant's stride {stride}")
        if gap != stride:
            off += 1
if rounds == 0:
    print("stride_refunds: the run printed no round")
    sys.exit(2)
print(f"stride_refunds: {off} of {rounds} rounds off")
sys.exit(1 if off else 0)
PY
result=$?
if [ "$bench" -ne 0 ]; then
  echo "stride_refunds: failed, the bench reported errors"
  exit 1
fi
if [ "$result" -ne 0 ]; then
  echo "stride_refunds: failed"
  exit 1
fi
echo "stride_refunds: the scheduler's time lies one grant stride above the last label in every round"
