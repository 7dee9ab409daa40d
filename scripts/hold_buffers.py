#!/usr/bin/env python3
"""Counts the cells that hold repair put into a routed netlist, by cell and by what they reach.

A hold cell is an instance whose name begins with the given prefix (the repair's 'hold'). Each is
followed along its output net, through further hold cells, to the pins that it reaches; it is
then counted in the first class that fits:
  scan only            every pin reached is a scan input (SI)
  scan and logic       scan inputs and other pins
  macro pins           some pin reached is on a macro (the macros' write data, mostly)
  register D only      every pin reached is a register's D
  other logic          the rest: a repeater or gate that is not a hold cell comes first

Since a hold cell often sits ahead of a repeater or a gate, each is also counted by the timed pins
that it serves through every combinational cell after it, the first that fits of: macro write
data, macro address or enable, clock gate enable, output port, register D, scan input.

Exit status 1 when the netlist cannot be read or holds no instance.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SERVED = ("macro write data", "macro address or enable", "clock gate enable", "output port", "register D", "scan input")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def read(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "assign", "inout", "//")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        instances[name] = (master, dict(CONNECTION.findall(pins)))
    if not instances:
        print(f"hold_buffers: no instance in {path}", file=sys.stderr)
        sys.exit(1)
    return instances


def output_ports(path):
    text = open(path).read()
    names = []
    for declaration in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        names.extend(name.strip() for name in declaration.split(","))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--macro", default="fakeram")
    args = parser.parse_args()

    instances = read(args.netlist)
    loads = collections.defaultdict(list)
    drives = {}
    for name, (master, pins) in instances.items():
        for pin, connection in pins.items():
            # a bus pin of a macro is joined to a concatenation of nets
            nets = [item.strip() for item in connection.strip("{} ").split(",")] if connection.startswith("{") else [connection]
            for net in nets:
                if not net:
                    continue
                if pin in OUTPUTS or pin.startswith("rd_out"):
                    drives.setdefault(name, net)
                else:
                    loads[net].append((name, master, pin))

    def reached(name, seen):
        pins = []
        net = drives.get(name)
        if net is None:
            return pins
        for load, master, pin in loads.get(net, []):
            if load.startswith(args.prefix) and load not in seen:
                seen.add(load)
                pins.extend(reached(load, seen))
            else:
                pins.append((master, pin))
        return pins

    by_class, by_master = collections.Counter(), collections.Counter()
    for name, (master, pins) in instances.items():
        if not name.startswith(args.prefix):
            continue
        by_master[master] += 1
        ends = reached(name, {name})
        kinds = set()
        for end_master, pin in ends:
            if end_master.startswith(args.macro):
                kinds.add("macro")
            elif pin == "SI":
                kinds.add("SI")
            elif pin == "D":
                kinds.add("D")
            else:
                kinds.add("logic")
        if not ends:
            kinds.add("logic")
        if kinds == {"SI"}:
            by_class["scan only"] += 1
        elif "SI" in kinds and "macro" not in kinds:
            by_class["scan and logic"] += 1
        elif "macro" in kinds:
            by_class["macro pins"] += 1
        elif kinds == {"D"}:
            by_class["register D only"] += 1
        else:
            by_class["other logic"] += 1

    # timed pins reached through any combinational cell
    served_memo = {}

    def serves(name):
        if name in served_memo:
            return served_memo[name]
        served_memo[name] = set()
        found = set()
        net = drives.get(name)
        for load, master, pin in loads.get(net, []):
            if master.startswith(args.macro):
                found.add("macro write data" if pin.startswith("wd_in") else "macro address or enable")
            elif master.startswith("ICG"):
                found.add("clock gate enable")
            elif master.startswith(("SDF", "DFF", "DLL", "DHL")):
                found.add("scan input" if pin == "SI" else "register D")
            else:
                found |= serves(load)
        if net is not None and net in ports:
            found.add("output port")
        served_memo[name] = found
        return found

    ports = set(output_ports(args.netlist))
    served = collections.Counter()
    for name in instances:
        if not name.startswith(args.prefix):
            continue
        reached_pins = serves(name)
        label = next((kind for kind in SERVED if kind in reached_pins), "nothing timed")
        served[label] += 1

    total = sum(by_master.values())
    print(f"hold cells: {total}")
    for name in ("scan only", "scan and logic", "macro pins", "register D only", "other logic"):
        print(f"  {name:<18} {by_class[name]:>6}")
    print("hold cells by the timed pins they serve through later cells:")
    for name in SERVED + ("nothing timed",):
        print(f"  {name:<24} {served[name]:>6}")
    print("hold cells by master:")
    for master, count in by_master.most_common():
        print(f"  {master:<24} {count:>6}")


if __name__ == "__main__":
    main()
