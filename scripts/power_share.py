#!/usr/bin/env python3
"""Power of the hold cells against the block's, from sign-off's per-instance power table.

Reads power/instances.tsv of a sign-off run (instance, cell, internal, switching, leakage and
total power in W) and sums it for the instances whose name begins with the prefix (the hold
repair's 'hold'), for the standard cells, and for the whole block. Exit status 1 when the table
cannot be read, has a short line or holds no instance.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--macro", default="fakeram")
    args = parser.parse_args()
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in ("hold cells", "standard cells", "block")}
    try:
        lines = open(args.table).read().splitlines()
    except OSError as error:
        sys.exit(f"power_share: {error}")
    if not lines or not lines[0].startswith("instance\tcell"):
        sys.exit(f"power_share: {args.table} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"power_share: {args.table}:{number}: short line")
        values = [float(value) for value in fields[2:]]
        groups = ["block"]
        if not fields[1].startswith(args.macro):
            groups.append("standard cells")
        if fields[0].startswith(args.prefix):
            groups.append("hold cells")
        for group in groups:
            sums[group][0] += 1
            for index, value in enumerate(values):
                sums[group][index + 1] += value
    if not sums["block"][0]:
        sys.exit(f"power_share: {args.table} holds no instance")
    print(f"{'group':<16} {'cells':>7} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>9}")
    for name, (count, internal, switching, leakage, total) in sums.items():
        print(f"{name:<16} {count:>7} {internal * 1e3:>12.3f} {switching * 1e3:>13.3f} {leakage * 1e3:>11.3f} {total * 1e3:>9.3f}")


if __name__ == "__main__":
    main()
