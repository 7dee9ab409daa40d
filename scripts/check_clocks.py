#!/usr/bin/env python3
"""Clock insertion delay, skew and the port registers' arrival against the mean, from the timer's clock arrivals."""

import argparse
import statistics
import sys
from collections import defaultdict
from pathlib import Path

# the kit's window around the mean arrival: a share of the period, or a floor, whichever is wider
WINDOW_SHARE = 0.05
WINDOW_FLOOR_PS = 30.0
CORNERS = ("slow", "fast")


def read_arrivals(path):
    periods = {}
    sinks = defaultdict(dict)
    ports = defaultdict(set)
    missing = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "period":
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "sink":
            clock, corner, kind, pin, early, late = fields[1:7]
            sinks[(clock, corner)][pin] = (kind, (float(early) + float(late)) / 2)
        elif fields[0] == "port":
            ports[fields[1]].add(fields[2])
        elif fields[0] == "missing":
            missing.append(fields[1:])
    return periods, sinks, ports, missing


def spread(values):
    return min(values), max(values), statistics.mean(values), max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", type=Path, help="clock arrivals written by clock_arrivals.tcl")
    parser.add_argument("--window-ps", type=float, help="a fixed window in place of the kit's rule")
    args = parser.parse_args()
    if not args.arrivals.exists():
        sys.exit(f"error: no clock arrivals {args.arrivals}")

    periods, sinks, ports, missing = read_arrivals(args.arrivals)
    failures = []
    if missing:
        failures.append(f"{len(missing)} clock pins have no arrival, first {' '.join(missing[0])}")
    print(f"clock arrivals from {args.arrivals}, in ps; each pin's arrival is midway between early and late")
    print("registers: rising-edge flops; the mean that the port budgets count from is over them alone")

    print(f"\n{'clock':<9} {'corner':<6} {'sinks':<9} {'count':>5} {'min':>8} {'max':>8} {'mean':>8} {'skew':>8}")
    for clock in sorted(periods):
        for corner in CORNERS:
            pins = sinks.get((clock, corner), {})
            registers = [time for kind, time in pins.values() if kind == "register"]
            macros = [time for kind, time in pins.values() if kind == "macro"]
            if not registers:
                failures.append(f"{clock} at {corner} reaches no register")
                continue
            for label, values in (("registers", registers), ("SRAMs", macros), ("both", registers + macros)):
                if values:
                    low, high, mean, skew = spread(values)
                    print(f"{clock:<9} {corner:<6} {label:<9} {len(values):>5} {low:>8.1f} {high:>8.1f} {mean:>8.1f} {skew:>8.1f}")

    print(f"\nport registers against the mean of their clock's registers")
    print(f"{'clock':<9} {'corner':<6} {'ports':<12} {'count':>5} {'worst':>8} {'window':>7} {'result':<6} register")
    for clock in sorted(periods):
        window = args.window_ps if args.window_ps is not None else max(WINDOW_SHARE * periods[clock], WINDOW_FLOOR_PS)
        for corner in CORNERS:
            pins = sinks.get((clock, corner), {})
            registers = [time for kind, time in pins.values() if kind == "register"]
            if not registers:
                continue
            mean = statistics.mean(registers)
            for group in sorted(ports):
                offsets = [(pins[pin][1] - mean, pin) for pin in ports[group] if pin in pins]
                if not offsets:
                    continue
                worst, pin = max(offsets, key=lambda item: abs(item[0]))
                over = sum(1 for offset, _ in offsets if abs(offset) > window)
                result = "pass" if not over else "FAIL"
                print(f"{clock:<9} {corner:<6} {group:<12} {len(offsets):>5} {worst:>+8.2f} {window:>7.2f} {result:<6} {pin}")
                if over:
                    failures.append(f"{over} of {len(offsets)} {group} registers on {clock} at {corner} lie beyond "
                                    f"{window:.2f} ps of the mean, worst {pin} at {worst:+.2f}")

    unplaced = [group for group, pins in ports.items()
                if not any(pin in sinks.get((clock, corner), {}) for clock in periods for corner in CORNERS)]
    for group in unplaced:
        failures.append(f"the {group} registers reach no clock")

    if failures:
        print()
        for failure in failures:
            print(f"FAIL  {failure}")
        sys.exit(1)
    print("\nport registers lie within the window at every corner")


if __name__ == "__main__":
    main()
