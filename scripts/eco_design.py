#!/usr/bin/env python3
"""Points a patched copy's design.json at the copy's own files and cases."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json inside the patched copy")
    parser.add_argument("--root", required=True, help="the project's root, from which sign-off reads paths")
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

    with open(arguments.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
