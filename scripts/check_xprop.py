#!/usr/bin/env python3
"""Judge the four-state reset simulation: no output port is unknown once its domain's reset has acted."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^XPROP (\w+) (\w+) from ([\d.]+) samples (\d+) unknown (\d+) first (-?[\d.]+) known_after (-?[\d.]+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=Path, help="log of the reset simulation")
    parser.add_argument("--design", default="design", help="what was simulated, for the report")
    parser.add_argument("--unjudged", nargs="*", default=[], help="ports reported but not judged")
    args = parser.parse_args()
    if not args.log.exists():
        sys.exit(f"error: no simulation log {args.log}")

    rows = []
    done = False
    acted = ""
    for line in open(args.log, errors="replace"):
        line = line.strip()
        match = LINE.match(line)
        if match:
            rows.append(match.groups())
        elif line.startswith("XPROP reset acted:"):
            acted = line[len("XPROP reset acted: "):]
        elif line == "XPROP DONE":
            done = True
    if not done or not rows:
        print(f"error: the reset simulation of the {args.design} did not finish ({args.log})")
        sys.exit(1)

    print(f"four-state reset simulation of the {args.design} from unknown state; reset acted at {acted}; times in ns")
    print(f"{'port':<13} {'domain':<9} {'unknown until':>13} {'judged from':>11} {'samples':>8} {'unknown':>8} "
          f"{'first unknown':>13} {'result':<10}")
    failed = []
    for port, domain, start, samples, unknown, first, known_after in rows:
        if port in args.unjudged:
            result = "not judged"
        elif int(samples) == 0:
            result = "FAIL"
            failed.append(f"{port} was never sampled after its reset acted")
        elif int(unknown):
            result = "FAIL"
            failed.append(f"{port} is unknown in {unknown} of {samples} samples, first at {first} ns")
        else:
            result = "pass"
        before = f"{float(known_after):.3f}" if float(known_after) >= 0 else "-"
        first_text = f"{float(first):.3f}" if int(unknown) else "-"
        print(f"{port:<13} {domain:<9} {before:>13} {float(start):>11.3f} {int(samples):>8} {int(unknown):>8} "
              f"{first_text:>13} {result:<10}")

    if failed:
        for message in failed:
            print(f"FAIL  {message}")
        sys.exit(1)
    print(f"no judged output of the {args.design} is unknown after reset")


if __name__ == "__main__":
    main()
