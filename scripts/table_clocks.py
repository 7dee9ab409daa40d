#!/usr/bin/env python3
"""Clock arrival at each SRAM's clock pin against its read-cycle and child-cycle registers.

The clock cost is the launch arrival less the capture arrival less the common path credit, so a
positive cost takes time from the path.
"""
import argparse
import sys


def fail(message):
    print(f"table_clocks: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    macros = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        kind, macro = fields[0], fields[1]
        row = macros.setdefault(macro, {"stages": [], "forks": {}})
        if kind == "macro":
            row["master"], row["early"], row["late"] = fields[2], float(fields[3]), float(fields[4])
        elif kind in ("read", "child", "node"):
            start, end, launch, capture, crpr, slack, early, late = fields[2:10]
            row[kind] = dict(start=start, end=end, launch=float(launch), capture=float(capture),
                             crpr=float(crpr), slack=float(slack), early=float(early), late=float(late))
        elif kind == "fork":
            row["forks"][fields[2]] = (int(fields[4]), int(fields[5]), fields[7])
        elif kind == "stage":
            row["stages"].append(fields[2:])
        else:
            fail(f"{path}:{number}: unread line")
    if not macros:
        fail(f"{path}: no macro")
    for macro, row in macros.items():
        if "read" not in row or "late" not in row:
            fail(f"{path}: {macro} has no read-cycle path")
    return macros


def order(name):
    if name.startswith("u_level"):
        return (0, int(name.split(".")[0][7:]))
    return (1, name)


def label(name):
    if name.startswith("u_level"):
        return "level " + name.split(".")[0][7:]
    return "leaf bank " + name.split(".")[1][6:]


def rows(macros):
    for macro in sorted(macros, key=order):
        row = macros[macro]
        read = row["read"]
        node = row.get("node")
        read_cost = read["launch"] - read["capture"] - read["crpr"]
        cells = [label(macro), f"{row['early']:.1f} / {row['late']:.1f}",
                 f"{read['early']:.1f} / {read['late']:.1f}", f"{read['crpr']:.1f}", f"{read_cost:+.1f}",
                 f"{read['slack']:+.1f}", str(row["forks"].get("read", ("-",))[0])]
        if node:
            child_cost = node["launch"] - node["capture"] - node["crpr"]
            cells += [f"{node['early']:.1f} / {node['late']:.1f}", f"{node['crpr']:.1f}", f"{child_cost:+.1f}",
                      f"{node['slack']:+.1f}"]
        else:
            cells += ["-"] * 4
        yield cells


HEADER = ["Table", "Macro clock, early / late", "Read capture register, early / late", "Read credit",
          "Read clock cost", "Read slack", "Shared nets", "Node register before, early / late", "Child credit",
          "Child clock cost", "Child slack"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="tables written by flow/table_clocks.tcl")
    parser.add_argument("--rst", action="store_true", help="print reStructuredText list-tables")
    args = parser.parse_args()
    for path in args.tables:
        macros = read_table(path)
        print(path)
        if args.rst:
            print(".. list-table::\n   :header-rows: 1\n")
            for cells in [HEADER] + list(rows(macros)):
                print("\n".join(("   * - " if at == 0 else "     - ") + cell for at, cell in enumerate(cells)))
        else:
            for cells in [HEADER] + list(rows(macros)):
                print("  ".join(f"{cell:>14}" if at else f"{cell:<12}" for at, cell in enumerate(cells)))
        print()


if __name__ == "__main__":
    main()
