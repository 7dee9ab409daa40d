#!/usr/bin/env python3
"""Sets the flow's timing of a routed layout against sign-off's timing of the same layout.

Each --flow table is written by flow/correlate.tcl for one parasitics source, mode and corner
(setup at SS, hold at FF). Sign-off's own timing is read from the facts that its timing step
leaves (timing/MODE/CORNER/sta.tsv: one 'slack' line per endpoint). Wires are compared with the
extraction table (--reference-wires), which times the same SPEF as sign-off.

For each class of endpoint, the difference flow minus sign-off is given in ps: a positive
difference means that the flow reads more slack than sign-off, so that a repair that stops at a
margin M in the flow leaves M minus the difference at sign-off. The spread quoted is the 99.5th
percentile of that difference, and the largest one beside it.

Exit status 1 when an input is missing, empty or holds a line that cannot be read, or when an
endpoint of one side is missing on the other.
"""
import argparse
import collections
import math
import sys


def fail(message):
    print(f"correlate: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def endpoint_class(pin):
    if "/" not in pin:
        return "port"
    cell, port = pin.rsplit("/", 1)
    if "u_ram" in cell.split(".")[-1] or cell.endswith("u_ram"):
        return "macro write data" if port.startswith("wd_in") else "macro address, enable"
    if port == "SI":
        return "scan hop (SI)"
    if port == "D":
        return "register D"
    if port == "ENA":
        return "clock gate enable"
    return "other"


def wire_class(driver, driver_master, load, load_master, hpwl):
    load_port = load.rsplit("/", 1)[-1]
    driver_inst = driver.rsplit("/", 1)[0]
    if load_port in ("CLK", "clk") or driver.endswith("/GCLK") or driver_inst.startswith(("clkbuf", "clkload")):
        return "clock"
    if load_master.startswith("fakeram"):
        return "macro write data" if load_port.startswith("wd_in") else "macro address, enable"
    if load_port == "SI":
        return "scan hop"
    if hpwl >= LONG_UM:
        return f"long signal (>= {LONG_UM:g} um)"
    return "short local"


LONG_UM = 25.0


def read_flow(path):
    ends, wires = {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "end" and len(fields) == 5:
            # an endpoint under a crossing bound has a line in each of its path groups
            pin = unescape(fields[2])
            ends[pin] = min(float(fields[3]), ends.get(pin, math.inf))
        elif fields[0] == "wire" and len(fields) == 9:
            driver, dmaster, load, lmaster = (unescape(fields[2]), fields[3], unescape(fields[4]), fields[5])
            wires[load] = (wire_class(driver, dmaster, load, lmaster, float(fields[8])), float(fields[6]), float(fields[7]))
        else:
            fail(f"{path}:{number}: unread line")
    if not ends:
        fail(f"{path}: no endpoint")
    return ends, wires


def read_signoff(path, check):
    ends = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != check:
            continue
        if len(fields) < 6:
            fail(f"{path}: short slack line")
        pin, slack = fields[5], float(fields[4]) * 1000.0
        ends[pin] = min(slack, ends.get(pin, math.inf))
    if not ends:
        fail(f"{path}: no {check} slack")
    return ends


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(math.ceil(share * len(ordered))) - 1))]


def line(name, diffs):
    if not diffs:
        return f"  {name:<26} {0:>6}"
    mean = sum(diffs) / len(diffs)
    return (f"  {name:<26} {len(diffs):>6} {mean:>7.2f} {quantile(diffs, 0.005):>7.2f} {quantile(diffs, 0.5):>7.2f} "
            f"{quantile(diffs, 0.995):>7.2f} {max(diffs):>7.2f}")


HEADER = f"  {'class':<26} {'n':>6} {'mean':>7} {'p0.5':>7} {'median':>7} {'p99.5':>7} {'max':>7}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", nargs="+", required=True, help="tables of flow/correlate.tcl: SOURCE.MODE.CORNER.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder (timing/MODE/CORNER/sta.tsv below it)")
    parser.add_argument("--reference-wires", default="extraction", help="source whose wires the others are set against")
    parser.add_argument("--slack-below", type=float, default=math.inf,
                        help="hold: only endpoints whose sign-off slack lies below this (ps)")
    parser.add_argument("--setup-below", type=float, default=math.inf,
                        help="setup: only endpoints whose sign-off slack lies below this (ps)")
    args = parser.parse_args()

    tables = {}
    for path in args.flow:
        stem = path.rsplit("/", 1)[-1].rsplit(".tsv", 1)[0]
        parts = stem.split(".")
        if len(parts) != 3:
            fail(f"{path}: name is not SOURCE.MODE.CORNER.tsv")
        tables[tuple(parts)] = read_flow(path)

    for (source, mode, corner), (ends, wires) in sorted(tables.items()):
        check = "min" if corner == "FF" else "max"
        signoff = read_signoff(f"{args.signoff}/{mode}/{corner}/sta.tsv", check)
        missing = set(signoff) ^ set(ends)
        if missing:
            fail(f"{source} {mode} {corner}: {len(missing)} endpoints on one side only, such as {sorted(missing)[0]}")
        by_class = collections.defaultdict(list)
        below = args.slack_below if check == "min" else args.setup_below
        for pin, slack in ends.items():
            if signoff[pin] < below:
                by_class[endpoint_class(pin)].append(slack - signoff[pin])
        what = "hold" if check == "min" else "setup"
        print(f"{source} {mode} {corner}: {what} slack, flow minus sign-off (ps), per endpoint")
        print(HEADER)
        for name in sorted(by_class):
            print(line(name, by_class[name]))
        print(line("all", [d for values in by_class.values() for d in values]))

        reference = tables.get((args.reference_wires, mode, corner))
        if reference is None or source == args.reference_wires:
            print()
            continue
        ref_wires = reference[1]
        delays, slews = collections.defaultdict(list), collections.defaultdict(list)
        for load, (name, delay, slew) in wires.items():
            if load not in ref_wires:
                continue
            delays[name].append(delay - ref_wires[load][1])
            if ref_wires[load][2] > 0:
                slews[name].append(100.0 * (slew - ref_wires[load][2]) / ref_wires[load][2])
        print(f"{source} {mode} {corner}: wire delay to each load, flow minus {args.reference_wires} (ps)")
        print(HEADER)
        for name in sorted(delays):
            print(line(name, delays[name]))
        print(f"{source} {mode} {corner}: slew at each load, flow over {args.reference_wires} (percent)")
        print(HEADER)
        for name in sorted(slews):
            print(line(name, slews[name]))
        print()


if __name__ == "__main__":
    main()
