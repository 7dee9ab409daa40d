#!/usr/bin/env python3
"""Holds a layout's macros and spare cells to the sites, masters and orientations that a reference
layout gives them, as a speed grade must keep the released floorplan."""

import argparse
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def components(path):
    text = open(path).read()
    try:
        body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    except ValueError:
        sys.exit(f"check_same_sites: no COMPONENTS section in {path}")
    found = {name: (master, int(x), int(y), orientation) for name, master, x, y, orientation in COMPONENT.findall(body)}
    if not found:
        sys.exit(f"check_same_sites: no placed component in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the released layout's DEF")
    parser.add_argument("--placed", required=True, help="the DEF to check")
    parser.add_argument("--macro", default="fakeram", help="masters that are macros begin so")
    parser.add_argument("--spare", default="spare_", help="spare cells' instance names begin so")
    arguments = parser.parse_args()

    reference = components(arguments.reference)
    placed = components(arguments.placed)
    kept = {name: place for name, place in reference.items()
            if place[0].startswith(arguments.macro) or name.startswith(arguments.spare)}
    macros = sum(1 for place in kept.values() if place[0].startswith(arguments.macro))
    if not macros or macros == len(kept):
        sys.exit(f"check_same_sites: the reference holds {macros} macros and {len(kept) - macros} spare cells")

    failures = 0
    for name, place in sorted(kept.items()):
        if placed.get(name) != place:
            failures += 1
            if failures <= 10:
                print(f"MISS  {name}: {place} in the reference, {placed.get(name, 'absent')} here")
    extra = [name for name, place in placed.items()
             if name not in kept and (place[0].startswith(arguments.macro) or name.startswith(arguments.spare))]
    for name in extra[:10]:
        print(f"MISS  {name}: not in the reference")
    failures += len(extra)
    if failures:
        print(f"FAIL  {failures} macros or spare cells differ from {arguments.reference}")
        sys.exit(1)
    print(f"pass  {macros} macros and {len(kept) - macros} spare cells on the reference's sites, masters and orientations")


if __name__ == "__main__":
    main()
