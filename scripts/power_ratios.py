#!/usr/bin/env python3
"""Idle and partial-load standard-cell power of the engine against full load.

Usage: power_ratios.py SIGNOFF_DIR

Reads the power figures of six sign-off runs under SIGNOFF_DIR (each level at full,
idle and partial load: tmr_slice, tmr_slice-idle, tmr_slice-partial, tmr_top,
tmr_top-idle, tmr_top-partial), each from the final netlist with its extracted wires
on the bench run of that load. Standard-cell power is a level's power less its macros'
(the memories, and at the top the slices, which each count with their own runs). The
engine is the top's cells and four slices': at full and idle load four times the slice;
at partial load the loaded slice (slice 0, the run's measured copy) and three slices
taken at the idle run's figure, since the partial run loads only slice 0. The
specification allows idle at most 15% and partial at most 35% of full load. The script
fails when a run or a figure is missing, or when a ratio is over its limit.
"""
import json
import os
import sys

LIMITS = {"idle": 15.0, "partial": 35.0}


def cells_mw(root, name):
    path = os.path.join(root, name, "report.json")
    if not os.path.exists(path):
        sys.exit(f"power_ratios: no report {path}")
    figures = json.load(open(path)).get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        sys.exit(f"power_ratios: {path} has no power_mw or macro_power_mw")
    total = float(figures["power_mw"])
    macros = float(figures["macro_power_mw"])
    pads = float(figures.get("pad_power_mw", 0.0))
    cells = total - macros - pads
    print(f"power_ratios: {name}: {total:.3f} mW, macros {macros:.3f}, cells {cells:.3f} mW")
    return cells


def main():
    root = sys.argv[1]
    slice_mw = {load: cells_mw(root, "tmr_slice" + ("" if load == "full" else "-" + load))
                for load in ("full", "idle", "partial")}
    top_mw = {load: cells_mw(root, "tmr_top" + ("" if load == "full" else "-" + load))
              for load in ("full", "idle", "partial")}
    engine = {
        "full": top_mw["full"] + 4 * slice_mw["full"],
        "idle": top_mw["idle"] + 4 * slice_mw["idle"],
        "partial": top_mw["partial"] + slice_mw["partial"] + 3 * slice_mw["idle"],
    }
    if engine["full"] <= 0:
        sys.exit("power_ratios: full-load power is not positive")
    failed = False
    print(f"power_ratios: engine standard cells at full load {engine['full']:.3f} mW")
    for load, limit in LIMITS.items():
        ratio = 100.0 * engine[load] / engine["full"]
        verdict = "within" if ratio <= limit else "OVER"
        print(f"power_ratios: {load} {engine[load]:.3f} mW, {ratio:.1f}% of full load; {verdict} the {limit:g}% limit")
        failed |= ratio > limit
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
