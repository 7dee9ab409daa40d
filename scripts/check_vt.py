#!/usr/bin/env python3
"""Threshold-voltage mix of a placed or routed design: the share of SLVT standard cells."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist

SLVT_LIMIT_PCT = 35.0
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavor>R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_def(path):
    masters = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters.append(match.group(2))
    if not inside:
        raise ValueError(f"{path} has no COMPONENTS section")
    return masters


def masters_from_verilog(path):
    return [master for master, _ in Netlist(path).instances.values()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="DEF, or a gate-level Verilog netlist")
    parser.add_argument("--limit-pct", type=float, default=SLVT_LIMIT_PCT)
    args = parser.parse_args()
    if not args.design.exists():
        sys.exit(f"error: no design {args.design}")

    masters = masters_from_def(args.design) if args.design.suffix == ".def" else masters_from_verilog(args.design)
    logic = Counter()
    physical = Counter()
    macros = Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            macros[master] += 1
        elif PHYSICAL_ONLY.match(match.group("base")):
            physical[FLAVORS[match.group("flavor")]] += 1
        else:
            logic[FLAVORS[match.group("flavor")]] += 1
    if not logic:
        sys.exit(f"error: {args.design} holds no standard cells")

    print(f"threshold mix of {args.design}: {len(masters)} instances, {sum(macros.values())} macros left out")
    print(f"{'counted':<40} {'RVT':>6} {'LVT':>6} {'SLVT':>6} {'SRAM':>6} {'total':>6} {'SLVT %':>7}")
    rows = (("standard cells without taps and fill", logic), ("standard cells with taps and fill", logic + physical))
    shares = []
    for label, counts in rows:
        total = sum(counts.values())
        share = 100.0 * counts["SLVT"] / total
        shares.append(share)
        print(f"{label:<40} {counts['RVT']:>6} {counts['LVT']:>6} {counts['SLVT']:>6} {counts['SRAM']:>6} {total:>6} {share:>7.2f}")

    # the higher of the two shares is judged
    judged = max(shares)
    if judged > args.limit_pct:
        print(f"FAIL  SLVT is {judged:.2f}% of the standard cells, above {args.limit_pct:g}%")
        sys.exit(1)
    print(f"SLVT is {judged:.2f}% of the standard cells, within {args.limit_pct:g}%")


if __name__ == "__main__":
    main()
