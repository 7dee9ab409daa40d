#!/usr/bin/env python3
"""Worst slack and worst path composition of each path class in one folder of sign-off's timing."""
import argparse
import collections
import os
import re
import sys
import types

MACRO = r"u_(?:level\d+|leaf)\.u_bank\d*\.u_ram"


def fail(message):
    print(f"path_classes: {message}", file=sys.stderr)
    sys.exit(1)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_cycle(start, end):
    match = re.match(r"u_level(\d+)\.u_bank\.u_ram/rd_out", start)
    return bool(match) and end.startswith(f"u_level{match.group(1)}.u_logic.")


# The first class that fits takes the path. Crossings are told by their clocks and come first, and
# since hold is false on every crossing they form no class at min.
CLASSES = [
    ("crossings", lambda start, end: False),
    ("key input", lambda start, end: start.startswith("key_")),
    ("result output", lambda start, end: end.startswith("result_")),
    ("read cycle", read_cycle),
    ("child cycle", lambda start, end: re.match(MACRO + r"/addr_in", end)),
    ("macro write data", lambda start, end: re.match(MACRO + r"/wd_in", end)),
    ("macro write enable", lambda start, end: re.match(MACRO + r"/we_in", end)),
    ("macro chip enable", lambda start, end: re.match(MACRO + r"/ce_in", end)),
    ("scan hops", lambda start, end: end.endswith("/SI")),
    ("flop levels", lambda start, end: re.match(r"u_level[0-2]\.(u_logic\.|node_q)", end)),
    ("leaf read", lambda start, end: re.match(r"u_leaf\.u_bank\d\.u_ram/rd_out", start)),
    ("rule match", lambda start, end: end.startswith("u_leaf.match_hit")),
    ("leaf other", lambda start, end: end.startswith("u_leaf.")),
    ("other", lambda start, end: True),
]


# sign-off's facts and constraints

def read_facts(folder, side):
    path = os.path.join(folder, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"no sta.tsv in {folder}")
    slacks, clocks = [], {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{path}:{number}: cannot read slack line")
            if fields[1] == side:
                slacks.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
        elif fields[0] == "sink" and len(fields) >= 3:
            clocks[instance(fields[2])] = fields[1]
    if not slacks:
        fail(f"{path} holds no {side} slack")
    return slacks, clocks


def read_constraints(folder):
    path = os.path.join(folder, "effective.sdc")
    if not os.path.isfile(path):
        fail(f"no effective.sdc in {folder}")
    text = open(path).read().replace("\\\n", " ")
    ports, bounded = {}, set()
    derates = {"late": 1.0, "early": 1.0, "cells": {}}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            port = re.search(r"\[get_ports \{(\S+)\}\]\s*$", line)
            if clock and port:
                ports[port.group(1)] = clock.group(1)
        elif words[0] == "set_max_delay" and "-from" in words:
            source = line.split("-from", 1)[1].split("-to", 1)[0]
            bounded.update(re.findall(r"get_ports \{(\S+)\}", source))
        elif words[0] == "set_timing_derate" and "-cell_check" not in words:
            kind = "late" if "-late" in words else "early"
            factor = float(words[words.index("-" + kind) + 1])
            cell = re.search(r"get_lib_cells \{\S+/(\S+)\}", line)
            if cell:
                derates["cells"][(cell.group(1), kind)] = factor
            else:
                derates[kind] = factor
    return ports, bounded, derates


def classify(slacks, clocks, ports, bounded, side):
    def clock_of(pin):
        return ports.get(pin) if "/" not in pin else clocks.get(instance(pin))

    names = [name for name, _ in CLASSES if not (side == "min" and name == "crossings")]
    members = {name: [] for name in names}
    for slack, end, start in slacks:
        start_clock, end_clock = clock_of(start), clock_of(end)
        if side == "max" and (start in bounded or start_clock and end_clock and start_clock != end_clock):
            members["crossings"].append((slack, end, start))
            continue
        name = next(name for name, test in CLASSES if test(start, end))
        members[name].append((slack, end, start))
    empty = [name for name in names if not members[name]]
    if empty:
        fail(f"no {side} path in class {', '.join(empty)}")
    for name in names:
        members[name].sort()
    return members


# path reports

LINE = re.compile(r"^\s*((?:-?\d+\.\d+\s+|\d+\s+)*)([\^v]\s+)?(.*?)\s*$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")
ACCEPTED = {
    "clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
    "input external delay", "output external delay", "data arrival time", "data required time",
    "clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
    "clock gating setup time", "clock gating hold time", "max_delay", "min_delay",
    "time borrowed from endpoint", "time given to startpoint",
}


def parse_block(lines, origin):
    path = types.SimpleNamespace(bound=None, start_cell="")
    header = {}
    body = []
    for line in lines:
        field = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$", line)
        if field:
            header[field.group(1)] = field.group(2).split(" (")[0].strip()
            continue
        if not line.strip() or line.startswith("----") or re.match(r"^\s+\(|^\s*(Fanout|Delay)\s", line):
            continue
        match = LINE.match(line)
        numbers = [float(word) for word in match.group(1).split()]
        text = match.group(3)
        if text.startswith("slack (") and numbers:
            path.slack = numbers[-1] * 1000.0
            break
        clock = re.match(r"^clock (\S+) \((rise|fall) edge\)$", text)
        pin = PIN.match(text)
        if not (clock or pin or text in ACCEPTED) or not numbers:
            fail(f"{origin}: unparsed line in the path to {header.get('Endpoint')}: {line.strip()}")
        delay = numbers[-2] * 1000.0 if len(numbers) >= 2 else None
        body.append((text, delay, numbers[-1] * 1000.0, pin, clock))
    else:
        fail(f"{origin}: path to {header.get('Endpoint')} ends without its slack")
    for key in ("Startpoint", "Endpoint", "Path Type"):
        if key not in header:
            fail(f"{origin}: path without {key}")
    path.start_name, path.end_name = header["Startpoint"], header["Endpoint"]
    path.group, path.kind = header.get("Path Group", ""), header["Path Type"]
    split_path(path, body, origin)
    return path


def split_path(path, body, origin):
    texts = [entry[0] for entry in body]
    if "data arrival time" not in texts or "data required time" not in texts:
        fail(f"{origin}: path to {path.end_name} without arrival or required time")
    middle = texts.index("data arrival time")
    arrival, required = body[:middle], body[middle + 1:texts.index("data required time")]

    # launch clock and start
    path.launch_edge = arrival[0][2] if arrival[0][4] else 0.0
    start_at = None
    for at, entry in enumerate(arrival):
        if entry[0] == "input external delay":
            if at + 1 >= len(arrival) or not arrival[at + 1][3]:
                fail(f"{origin}: path from {path.start_name} shows no input port after its external delay")
            start_at = at
            # the clock's arrival is the time before the delay, whether or not its lines are shown
            path.launch_clock = entry[2] - entry[1] - path.launch_edge
            path.start_delay, path.start_kind = entry[1], "input delay"
            path.start_pin = arrival[at + 1][3].group(1)
            data = arrival[at + 1:]
            break
        if entry[3] and instance(entry[3].group(1)) == path.start_name:
            following = arrival[at + 1] if at + 1 < len(arrival) else None
            if not following or not following[3] or instance(following[3].group(1)) != path.start_name:
                fail(f"{origin}: path from {path.start_name} shows no clock to output arc")
            start_at = at
            path.launch_clock = entry[2] - path.launch_edge
            path.start_delay = following[1]
            path.start_pin = following[3].group(1)
            path.start_cell = following[3].group(2)
            path.start_kind = "macro access" if path.start_cell.startswith("fakeram") else "clock to output"
            data = arrival[at + 2:]
            break
        if entry[0] == "clock network delay (propagated)" or entry[0] == "clock network delay (ideal)":
            path.launch_clock = entry[2] - path.launch_edge
    if start_at is None:
        fail(f"{origin}: cannot find the start of the path from {path.start_name}")

    # A pin whose next line is on the same instance is an input, and its delay is wire.
    path.cells, path.wire, path.inputs_shown = [], 0.0, False
    data_pins = [entry for entry in data if entry[3]]
    for at, entry in enumerate(data_pins):
        name, cell = entry[3].group(1), entry[3].group(2)
        following = data_pins[at + 1] if at + 1 < len(data_pins) else None
        if following is None or cell in ("in", "out") or instance(following[3].group(1)) == instance(name):
            path.wire += entry[1]
            if following is not None and cell not in ("in", "out"):
                path.inputs_shown = True
            continue
        path.cells.append((instance(name), cell, entry[1]))
    path.end_pin = data_pins[-1][3].group(1) if data_pins else path.start_pin
    path.inputs_shown = path.inputs_shown or not path.cells

    # capture clock and checks
    path.capture_edge, path.capture_clock, path.adjust = None, 0.0, collections.OrderedDict()
    for entry in required:
        text, delay, time = entry[0], entry[1], entry[2]
        if entry[4] or text in ("max_delay", "min_delay"):
            path.capture_edge = time
            path.bound = None if entry[4] else text
        elif entry[3] or text in ("clock network delay (propagated)", "clock network delay (ideal)"):
            path.capture_clock = time - path.capture_edge
        elif text == "clock source latency":
            continue
        else:
            path.adjust[text] = path.adjust.get(text, 0.0) + delay
    if path.capture_edge is None:
        fail(f"{origin}: path to {path.end_name} without a capture edge or bound")

    # The parts must give the slack, within the rounding of the report's four digits on every line summed.
    summed = len(path.cells) + len(data_pins) + len(required) + 4
    data_sum = path.start_delay + sum(cell[2] for cell in path.cells) + path.wire
    arrival_sum = path.launch_edge + path.launch_clock + data_sum
    required_sum = path.capture_edge + path.capture_clock + sum(path.adjust.values())
    slack = required_sum - arrival_sum if path.kind == "max" else arrival_sum - required_sum
    if abs(slack - path.slack) > 0.05 * summed + 0.05:
        fail(f"{origin}: path to {path.end_name}: parts give {slack:.1f} ps, report {path.slack:.1f} ps")


def read_reports(files):
    paths = []
    for file in files:
        if not os.path.isfile(file):
            fail(f"no report {file}")
        block, inside = [], False
        for line in open(file):
            if line.startswith("Startpoint:"):
                if inside:
                    paths.append(parse_block(block, file))
                block, inside = [], True
            if inside:
                block.append(line.rstrip("\n"))
                if re.search(r"slack \((MET|VIOLATED)\)", line):
                    paths.append(parse_block(block, file))
                    block, inside = [], False
        if inside:
            paths.append(parse_block(block, file))
    return paths


# composition

def flavour(cell):
    suffix = re.search(r"_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[suffix.group(1)] if suffix else cell


def hold_cell(name, cell):
    return name.split(".")[-1].startswith("hold") or cell.startswith("HB")


# Each delay in the report is already derated, so its derate share is delay * (1 - 1 / factor).
def derate_shares(path, derates):
    data_side, capture_side = ("late", "early") if path.kind == "max" else ("early", "late")

    def share(delay, factor):
        return delay * (1.0 - 1.0 / factor)

    data = sum(share(delay, derates["cells"].get((cell, data_side), derates[data_side])) for _, cell, delay in path.cells)
    data += share(path.wire, derates[data_side])
    if path.start_kind != "input delay":
        data += share(path.start_delay, derates["cells"].get((path.start_cell, data_side), derates[data_side]))
    return share(path.launch_clock, derates[data_side]), data, share(path.capture_clock, derates[capture_side])


def describe(name, members, window, paths, derates, top):
    worst, end, start = members[0]
    near = sum(1 for slack, _, _ in members if slack <= worst + window)
    print(f"{name}: worst {worst:+.1f} ps, {near} of {len(members)} within {window:g} ps")
    print(f"  {end}  from  {start}")
    for slack, other_end, other_start in members[1:top]:
        print(f"  {slack:+.1f}  {other_end}  from  {other_start}")
    found = [path for path in paths if path.end_pin == end and path.start_pin == start]
    if not found:
        return False
    path = max(found, key=lambda candidate: candidate.inputs_shown)
    if abs(path.slack - worst) > 0.15:
        fail(f"the report's path to {end} has {path.slack:.1f} ps, sta.tsv {worst:.1f} ps")
    logic = [cell for cell in path.cells if not hold_cell(*cell[:2])]
    holds = [cell for cell in path.cells if hold_cell(*cell[:2])]
    flavours = collections.OrderedDict()
    for _, cell, delay in logic:
        count, total = flavours.get(flavour(cell), (0, 0.0))
        flavours[flavour(cell)] = (count + 1, total + delay)
    repeaters = sum(1 for _, cell, _ in logic if re.match(r"(BUF|INV)", cell))
    check = "setup" if path.kind == "max" else "hold"
    library = path.adjust.get(f"library {check} time", 0.0) + path.adjust.get(f"clock gating {check} time", 0.0)
    print(f"  group {path.group}, {path.start_kind} {path.start_delay:.1f} ps at {path.start_pin}")
    if path.bound:
        print(f"  launch clock {path.launch_clock:.1f} ps, bound {path.capture_edge:.1f} ps ({path.bound}) without a capture clock")
    else:
        print(f"  launch clock {path.launch_clock:.1f} ps, capture clock {path.capture_clock:.1f} ps, "
              f"capture minus launch {path.capture_clock - path.launch_clock:+.1f} ps, "
              f"reconvergence credit {path.adjust.get('clock reconvergence pessimism', 0.0):+.1f} ps")
    print(f"  logic {len(logic)} cells {sum(cell[2] for cell in logic):.1f} ps"
          + "".join(f", {kind} {count} / {total:.1f} ps" for kind, (count, total) in flavours.items())
          + (f", {repeaters} of them buffers or inverters" if logic else ""))
    print(f"  hold cells in series {len(holds)}, {sum(cell[2] for cell in holds):.1f} ps"
          + (": " + " ".join(f"{cell_name}({cell})" for cell_name, cell, _ in holds) if holds else ""))
    wire_note = "every net" if path.inputs_shown else "last net only, the rest is in the cell delays"
    print(f"  wire {path.wire:.1f} ps ({wire_note})")
    others = {text: value for text, value in path.adjust.items()
              if text not in (f"library {check} time", f"clock gating {check} time", "clock uncertainty",
                              "clock reconvergence pessimism")}
    print(f"  {check} time {abs(library):.1f} ps, uncertainty {abs(path.adjust.get('clock uncertainty', 0.0)):.1f} ps"
          + "".join(f", {text} {value:+.1f} ps" for text, value in others.items()))
    launch, data, capture = derate_shares(path, derates)
    print(f"  derate in the figures above: launch clock {launch:+.1f} ps, data {data:+.1f} ps, capture clock {capture:+.1f} ps")
    return True


def tcl_name(pin):
    return f"[get_ports {{{pin}}}]" if "/" not in pin else f"[get_pins {{{pin}}}]"


def write_tcl(file, members, side):
    with open(file, "w") as out:
        for name, rows in members.items():
            _, end, start = rows[0]
            source = f"-from [get_cells {{{instance(start)}}}] -through {tcl_name(start)}" if "/" in start \
                else f"-from {tcl_name(start)}"
            out.write(f"puts \"# class {name}\"\n")
            out.write(f"report_checks -path_delay {side} {source} -to {tcl_name(end)} -format full_clock_expanded "
                      f"-fields {{input_pins slew cap fanout}} -digits 4\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off's timing folder of one mode and corner, e.g. timing/func/SS")
    parser.add_argument("--side", choices=("max", "min"), default="max", help="max for setup, min for hold")
    parser.add_argument("--window", type=float, default=10.0, help="ps above the class's worst slack to count endpoints")
    parser.add_argument("--paths", action="append", default=[], help="more path reports of the same layout and corner")
    parser.add_argument("--top", type=int, default=1, help="worst paths listed per class")
    parser.add_argument("--tcl", help="write report_checks commands for the worst path of each class and stop")
    args = parser.parse_args()

    report = os.path.join(args.folder, "setup.rpt" if args.side == "max" else "hold.rpt")
    if not os.path.isfile(report):
        fail(f"no {os.path.basename(report)} in {args.folder}")
    slacks, clocks = read_facts(args.folder, args.side)
    ports, bounded, derates = read_constraints(args.folder)
    members = classify(slacks, clocks, ports, bounded, args.side)
    if args.tcl:
        write_tcl(args.tcl, members, args.side)
        print(f"wrote {args.tcl}: {len(members)} classes")
        return

    paths = read_reports([report] + args.paths)
    missing = [name for name, rows in members.items()
               if not describe(name, rows, args.window, paths, derates, args.top)]
    if missing:
        fail(f"no path report for the worst path of {', '.join(missing)} (write the commands with --tcl, "
             "run them in a timing session of this layout and pass the output with --paths)")


if __name__ == "__main__":
    main()
