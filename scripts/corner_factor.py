#!/usr/bin/env python3
"""Corner factors of the kit's standard cells against TT, for the macros' typical-only views."""

import argparse
import gzip
import re
import sys
from pathlib import Path

GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
VT = "LVT"

# a macro read is a chain of many stages, so it scales near the cells' median; the 90th percentile keeps margin above it
SLOW_PERCENTILE = 90
FAST_PERCENTILE = 10

ARC = re.compile(r'cell\s*\(\s*"?(\w+)"?\s*\)|pin\s*\(\s*"?(\w+)"?\s*\)|related_pin\s*:\s*"?(\w+)"?|'
                 r'(cell_rise|cell_fall)\s*\(\s*\w+\s*\)\s*\{[^}]*?values\s*\(([^)]*)\)', re.S)


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def mid_table_delays(path):
    delays = {}
    cell = pin = related = None
    for match in ARC.finditer(read_text(path)):
        if match.group(1):
            cell = match.group(1).split("_ASAP7")[0]
        elif match.group(2):
            pin = match.group(2)
        elif match.group(3):
            related = match.group(3)
        else:
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(5))]
            row = rows[len(rows) // 2]
            delays[(cell, pin, related, match.group(4))] = row[len(row) // 2]
    if not delays:
        sys.exit(f"error: no delay tables in {path}")
    return delays


def library(lib_dir, group, corner, vt=VT):
    matches = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*"))
    if not matches:
        sys.exit(f"error: no {group} {vt} {corner} library in {lib_dir}")
    return matches[0]


def ratios(lib_dir, corner):
    values = []
    for group in GROUPS:
        typical = mid_table_delays(library(lib_dir, group, "TT"))
        other = mid_table_delays(library(lib_dir, group, corner))
        values += [other[arc] / delay for arc, delay in typical.items() if arc in other and delay > 0]
    if len(values) < 100:
        sys.exit(f"error: only {len(values)} arcs matched at {corner}")
    return sorted(values)


# SLVT against LVT at SS, arc by arc, for the speed grade's budgets; the arcs are matched by cell
# name without its flavour suffix
def flavour_ratios(lib_dir):
    values = []
    for group in GROUPS[:-1]:
        standard = mid_table_delays(library(lib_dir, group, "SS", "LVT"))
        fast = mid_table_delays(library(lib_dir, group, "SS", "SLVT"))
        values += [fast[arc] / delay for arc, delay in standard.items() if arc in fast and delay > 0]
    if len(values) < 100:
        sys.exit(f"error: only {len(values)} arcs matched between LVT and SLVT")
    return sorted(values)


def percentile(values, share):
    return values[min(len(values) - 1, int(share / 100 * len(values)))]


def sdc_factors(path):
    text = Path(path).read_text()
    found = {}
    for name in ("macro_late", "macro_early"):
        match = re.search(rf"set {name} \[expr \{{([\d.]+) \* ([\d.]+)\}}\]", text)
        if not match:
            sys.exit(f"error: no {name} in {path}")
        found[name] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True, type=Path, help="the kit's NLDM Liberty folder")
    parser.add_argument("--sdc", help="constraints whose macro factors must equal the derived ones")
    args = parser.parse_args()

    slow = ratios(args.lib_dir, "SS")
    fast = ratios(args.lib_dir, "FF")
    late = round(percentile(slow, SLOW_PERCENTILE), 2)
    early = round(percentile(fast, FAST_PERCENTILE), 2)
    print(f"{len(slow)} {VT} arcs at mid-table")
    print(f"SS/TT  min {slow[0]:.3f}  median {percentile(slow, 50):.3f}  p{SLOW_PERCENTILE} {late:.2f}  max {slow[-1]:.3f}")
    print(f"FF/TT  min {fast[0]:.3f}  p{FAST_PERCENTILE} {early:.2f}  median {percentile(fast, 50):.3f}  max {fast[-1]:.3f}")
    print(f"late factor {late:.2f} (SS), early factor {early:.2f} (FF)")
    flavour = flavour_ratios(args.lib_dir)
    print(f"SLVT/LVT at SS  {len(flavour)} arcs  min {flavour[0]:.3f}  median {percentile(flavour, 50):.3f}  "
          f"p90 {percentile(flavour, 90):.3f}  max {flavour[-1]:.3f}")

    if args.sdc:
        found = sdc_factors(args.sdc)
        if abs(found["macro_late"] - late) > 1e-9 or abs(found["macro_early"] - early) > 1e-9:
            print(f"MISS  {args.sdc} has late {found['macro_late']} and early {found['macro_early']}")
            sys.exit(1)
        print(f"pass  {args.sdc} carries both factors")


if __name__ == "__main__":
    main()
