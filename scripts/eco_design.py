#!/usr/bin/env python3
"""Points a patched copy's design.json at the copy's own files and cases; for a speed grade, also
at the grade's core clock period and flow constraints."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json inside the patched copy")
    parser.add_argument("--root", required=True, help="the project's root, from which sign-off reads paths")
    parser.add_argument("--core-period-ns", type=float, help="a speed grade's core_clk period")
    parser.add_argument("--flow-sdc", nargs="+", help="a speed grade's flow constraints, from the project's root")
    arguments = parser.parse_args()

    copy = os.path.relpath(os.path.dirname(os.path.abspath(arguments.design)), os.path.abspath(arguments.root))
    with open(arguments.design) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(copy, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = os.path.join(copy, "tests", "cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    design["model"] = moved(design["model"])
    if arguments.core_period_ns is not None:
        clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
        if len(clocks) != 1:
            raise SystemExit("error: design.json has no single core_clk entry")
        clocks[0]["period_ns"] = arguments.core_period_ns
        clocks[0]["target_ns"] = arguments.core_period_ns
    if arguments.flow_sdc:
        missing = [path for path in arguments.flow_sdc if not os.path.isfile(os.path.join(arguments.root, path))]
        if missing:
            raise SystemExit(f"error: no such constraints: {' '.join(missing)}")
        design["flow"]["sdc"] = arguments.flow_sdc

    with open(arguments.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
