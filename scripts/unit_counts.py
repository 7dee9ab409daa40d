#!/usr/bin/env python3
"""Synthesized cells, flops and macros of each unit, as a reStructuredText table."""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import OUTPUT_PINS, TOKEN, name_of, strip_comments

PLAN_FLOPS = 5500
PLAN_GATES = 12000

KEY_PIPELINE = "Key pipeline"
BETWEEN = "Between units"
UNITS = [
    ("Input and issue", "``u_key_input``, ``u_core_reset_sync``, ``u_ctl_reset_sync``",
     ["u_key_input", "u_core_reset_sync", "u_ctl_reset_sync"]),
    (KEY_PIPELINE, "key registers of ``u_level0`` to ``u_level10`` and ``u_leaf``", []),
    ("Levels 0 to 2 (flop tables)", "``u_level0`` to ``u_level2``", [f"u_level{level}" for level in range(0, 3)]),
    ("Levels 3 to 6 (128-entry tables)", "``u_level3`` to ``u_level6``", [f"u_level{level}" for level in range(3, 7)]),
    ("Levels 7 to 10 (256-entry tables)", "``u_level7`` to ``u_level10``", [f"u_level{level}" for level in range(7, 11)]),
    ("Leaf compare", "``u_leaf``", ["u_leaf"]),
    ("Merge and result", "``u_resolve``", ["u_resolve"]),
    ("Control port", "``u_ctl_port``, ``u_control``", ["u_ctl_port", "u_control"]),
    (BETWEEN, "top level", []),
]
UNIT_OF_INSTANCE = {instance: unit for unit, _, instances in UNITS for instance in instances}

# each level's key register and the leaf's two, with their clock gates
KEY_REGISTER = re.compile(r"^(u_level\d+\.u_logic\.key_q|u_leaf\.(read|compare)_key_q)\[\d+\]")
KEY_GATE = re.compile(r"^(u_level\d+\.u_logic\.u_key_gate|u_leaf\.u_(read|compare)_key_gate)\.")
FLOP = re.compile(r"^(DFF|SDF)")
MACRO = re.compile(r"^fakeram")


def read_netlist(path):
    """Instances of a flat netlist as name -> (master, {pin: [bit nets]})."""
    tokens = TOKEN.findall(strip_comments(Path(path).read_text()))
    instances = {}
    modules = 0
    statement = []
    for token in tokens:
        if token == ";":
            if statement and statement[0] == "module":
                modules += 1
            elif len(statement) > 2 and statement[2] == "(" and statement[0] not in ("input", "output", "inout", "wire", "assign"):
                instances[name_of(statement[1])] = (name_of(statement[0]), pins_of(statement[3:]))
            statement = []
        elif token != "endmodule":
            statement.append(token)
    if modules != 1:
        raise ValueError(f"{path}: {modules} modules, a flat netlist has one")
    return instances


def pins_of(tokens):
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != ".":
            position += 1
            continue
        pin = tokens[position + 1]
        depth = 0
        end = position + 3
        while depth > 0 or tokens[end] != ")":
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        pins[pin] = bits_of(tokens[position + 3:end])
        position = end + 1
    return pins


def bits_of(tokens):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},[]" or re.match(r"\d", token):
            position += 1
            continue
        name = name_of(token)
        if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
            name = f"{name}[{tokens[position + 2]}]"
            position += 3
        bits.append(name)
        position += 1
    return bits


def instance_of(cell):
    return cell.split(".", 1)[0] if "." in cell else None


def unit_by_name(cell):
    if KEY_REGISTER.match(cell) or KEY_GATE.match(cell):
        return KEY_PIPELINE
    return UNIT_OF_INSTANCE.get(instance_of(cell))


def grouped_units(instances):
    """Unit of every cell of the grouped netlist."""
    drivers = {}
    for cell, (_, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = cell

    # the inverter before each key register belongs to the key pipeline, wherever it was put
    units = {cell: unit_by_name(cell) for cell in instances}
    for cell, (_, pins) in instances.items():
        if KEY_REGISTER.match(cell):
            for net in pins.get("D", []):
                if net in drivers:
                    units[drivers[net]] = KEY_PIPELINE

    # cells left at the top level go to the unit that drives them, through other such cells
    def driving_units(cell, seen):
        found = set()
        for pin, nets in instances[cell][1].items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver is None or driver in seen:
                    continue
                if units[driver] is not None:
                    found.add(units[driver])
                else:
                    found |= driving_units(driver, seen | {driver})
        return found

    for cell in instances:
        if units[cell] is None:
            found = driving_units(cell, {cell})
            units[cell] = found.pop() if len(found) == 1 else BETWEEN
    return units


def count(instances, units):
    cells = Counter()
    flops = Counter()
    macros = Counter()
    for cell, (master, _) in instances.items():
        unit = units[cell]
        if MACRO.match(master):
            macros[unit] += 1
            continue
        cells[unit] += 1
        if FLOP.match(master):
            flops[unit] += 1
    return cells, flops, macros


def flat_flops(instances):
    flops = Counter()
    for cell, (master, _) in instances.items():
        if FLOP.match(master):
            flops[unit_by_name(cell) or BETWEEN] += 1
    return flops


def number(value):
    return f"{value:,}"


def table(cells, flops, macros, flat_cells, flat_flop_count, flat_macros, source):
    rows = []
    for unit, scope, _ in UNITS:
        if unit == BETWEEN and not cells[unit]:
            continue
        rows.append([unit, scope, number(cells[unit]), number(flops[unit]),
                     number(cells[unit] - flops[unit]), number(macros[unit]) if macros[unit] else ""])
    total_cells = sum(cells.values())
    total_flops = sum(flops.values())
    rows.append(["All units", "", number(total_cells), number(total_flops),
                 number(total_cells - total_flops), number(sum(macros.values()))])
    rows.append(["Flat synthesis", "the flow's netlist", number(flat_cells), number(flat_flop_count),
                 number(flat_cells - flat_flop_count), number(flat_macros)])
    rows.append(["Plan", "before buffering, clock tree, hold repair and taps", number(PLAN_FLOPS + PLAN_GATES),
                  number(PLAN_FLOPS), number(PLAN_GATES), "13"])

    lines = [
        f".. generated by make units (scripts/unit_counts.py) from {source}",
        "",
        ".. list-table:: Synthesized cells by unit (macros apart)",
        "   :header-rows: 1",
        "   :widths: 26 32 10 10 10 12",
        "",
    ]
    header = ["Unit", "Instances", "Cells", "Flops", "Gates", "Macros"]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for field in row[1:]:
            lines.append(f"     - {field}".rstrip())
    return "\n".join(lines) + "\n"


def comparison(cells, flops, reference_cells, reference_flops, source):
    """Cells and flops of each unit against a reference synthesis, such as the base's."""
    lines = [
        f".. generated by make units-r6 (scripts/unit_counts.py) from {source}",
        "",
        ".. list-table:: Synthesized cells by unit against the base revision (macros apart)",
        "   :header-rows: 1",
        "   :widths: 34 14 14 12 14 12",
        "",
        "   * - Unit",
        "     - Cells",
        "     - Base cells",
        "     - Change",
        "     - Flops",
        "     - Base flops",
    ]
    names = [unit for unit, _, _ in UNITS if cells.get(unit) or reference_cells.get(unit)] + ["All units"]
    cells = dict(cells, **{"All units": sum(cells.values())})
    flops = dict(flops, **{"All units": sum(flops.values())})
    reference_cells = dict(reference_cells, **{"All units": sum(reference_cells.values())})
    reference_flops = dict(reference_flops, **{"All units": sum(reference_flops.values())})
    for unit in names:
        change = cells.get(unit, 0) - reference_cells.get(unit, 0)
        lines += [f"   * - {unit}", f"     - {number(cells.get(unit, 0))}", f"     - {number(reference_cells.get(unit, 0))}",
                  f"     - {'+' if change > 0 else ''}{number(change)}",
                  f"     - {number(flops.get(unit, 0))}", f"     - {number(reference_flops.get(unit, 0))}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grouped", required=True, help="flat netlist whose cell names begin with their module's path")
    parser.add_argument("--flat", required=True, help="netlist of the flat synthesis")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reference-grouped", help="a reference synthesis put into its modules, such as the base's, to compare against")
    args = parser.parse_args()

    grouped = read_netlist(args.grouped)
    units = grouped_units(grouped)
    cells, flops, macros = count(grouped, units)

    # flops are named after their registers in both netlists, so each unit's count must agree
    flat = read_netlist(args.flat)
    by_name = flat_flops(flat)
    if by_name != flops:
        for unit, _, _ in UNITS:
            if by_name[unit] != flops[unit]:
                print(f"error: {unit}: {flops[unit]} flops in {args.grouped}, {by_name[unit]} by name in {args.flat}")
        return 1
    flat_cells = sum(1 for master, _ in flat.values() if not MACRO.match(master))
    flat_macros = sum(1 for master, _ in flat.values() if MACRO.match(master))

    source = f"{os.path.relpath(args.grouped)} and {os.path.relpath(args.flat)}"
    text = table(cells, flops, macros, flat_cells, sum(by_name.values()), flat_macros, source)
    if args.reference_grouped:
        reference = read_netlist(args.reference_grouped)
        reference_cells, reference_flops, _ = count(reference, grouped_units(reference))
        text = comparison(cells, flops, reference_cells, reference_flops,
                          f"{source}, against {os.path.relpath(args.reference_grouped)}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text, end="")
    if flat_cells != sum(cells.values()):
        print(f"note: the grouped synthesis has {sum(cells.values())} cells, the flat one {flat_cells}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
