#!/usr/bin/env python3
# Scheduler charge and report steps at their limits
#
# Usage: scripts/stride_steps.py
# Models bit for bit the step formation of rtl/tmr_scheduler.sv (the signed charge and report steps)
# and a tenant's adder (low bits with the high part's carry or borrow), and compares each result
# with the 32-bit sum for strides and virtual times at and around their limits.
import itertools
import sys

STRIDE_BITS = 16
VT_BITS = 32
STEP_MASK = (1 << (STRIDE_BITS + 1)) - 1
WIDE_MASK = (1 << (STRIDE_BITS + 2)) - 1
HIGH_MASK = (1 << (VT_BITS - STRIDE_BITS - 1)) - 1


# Form the two steps a cycle ahead, as the scheduler does
def steps(pick_stride, report_stride, refund, same):
    report = (-report_stride) & WIDE_MASK if refund else report_stride
    charge_sum = (pick_stride + (report if same else 0)) & WIDE_MASK
    return (charge_sum & STEP_MASK, charge_sum >> (STRIDE_BITS + 1),
            report & STEP_MASK, report >> (STRIDE_BITS + 1))


# Add a step to a virtual time as a tenant's adder does
def add(vt, step, down):
    low = (vt & STEP_MASK) + step
    high = vt >> (STRIDE_BITS + 1)
    carry = low >> (STRIDE_BITS + 1)
    if carry and not down:
        high += 1
    elif not carry and down:
        high -= 1
    return ((high & HIGH_MASK) << (STRIDE_BITS + 1)) | (low & STEP_MASK)


strides = [0, 1, 2, 255, 32767, 32768, 65534, 65535]
lows = [0, 1, 2, 65534, 65535, 65536, 65537, STEP_MASK - 1, STEP_MASK]
highs = [0, 1, HIGH_MASK - 1, HIGH_MASK]
cases = 0
wrong = 0
for pick_stride, report_stride, refund, low, high in itertools.product(strides, strides, [0, 1], lows, highs):
    vt = (high << (STRIDE_BITS + 1)) | low
    signed = -report_stride if refund else report_stride
    charge_step, charge_down, report_step, report_down = steps(pick_stride, report_stride, refund, True)
    alone_step, alone_down, _, _ = steps(pick_stride, report_stride, refund, False)
    checks = [
        (add(vt, charge_step, charge_down), vt + pick_stride + signed, "charge with a report"),
        (add(vt, report_step, report_down), vt + signed, "report alone"),
        (add(vt, alone_step, alone_down), vt + pick_stride, "charge alone"),
    ]
    for got, want, kind in checks:
        cases += 1
        if got != want % (1 << VT_BITS):
            wrong += 1
            if wrong <= 10:
                print(f"stride_steps: {kind} wrong: time {vt:08x}, pick stride {pick_stride}, "
                      f"report {signed}, got {got:08x}")
print(f"stride_steps: {cases} cases, {wrong} wrong")
sys.exit(1 if wrong else 0)
