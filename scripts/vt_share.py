#!/usr/bin/env python3
"""Share of super-low-threshold (SLVT) cells in each level's final netlist.

Usage: vt_share.py NETLIST... [--limit PCT]

Counts the standard-cell instances of each netlist by threshold flavour, from the cell
name's suffix (_SL, _L, _R), leaving out cells without a function (fill, tap, decap).
The specification allows at most 25% SLVT cells at each level. The script prints each
level's shares and fails when a level is over the limit or has no cells at all.
"""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, default=25.0)
    args = parser.parse_args()
    failed = False
    for path in args.netlists:
        counts = {"SL": 0, "L": 0, "R": 0}
        for line in open(path):
            match = CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                counts[match.group(2)] += 1
        total = sum(counts.values())
        if total == 0:
            print(f"vt_share: {path}: no standard cells found")
            failed = True
            continue
        share = 100.0 * counts["SL"] / total
        verdict = "within" if share <= args.limit else "OVER"
        print(f"vt_share: {path}: {total} cells, SLVT {counts['SL']} ({share:.2f}%), "
              f"LVT {counts['L']}, RVT {counts['R']}; {verdict} the {args.limit:g}% limit")
        failed |= share > args.limit
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
