#!/usr/bin/env python3
"""Write run-time copies of the kit's behavioural cell models, one set for each threshold flavour."""

import argparse
import os
import re
import sys
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
KIT_FLAVOR = "R"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path, default=KIT_MODELS, help="folder of the kit's models")
    parser.add_argument("--flavors", nargs="+", default=["L", "SL"])
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # the cell libraries and the physical-only cells; dff.v redefines flops that the libraries hold
    sources = sorted(args.kit.glob("asap7sc7p5t_*_RVT_*.v")) + sorted(args.kit.glob("empty.v"))
    if len(sources) < 2:
        sys.exit(f"error: no cell models in {args.kit}")

    args.out.mkdir(parents=True, exist_ok=True)
    suffix = re.compile(rf"_ASAP7_75t_{KIT_FLAVOR}\b")
    written = []
    for flavor in args.flavors:
        for source in sources:
            target = args.out / f"{source.stem}_{flavor}.v"
            target.write_text(suffix.sub(f"_ASAP7_75t_{flavor}", source.read_text()))
            written.append(target)

    (args.out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"{len(written)} model files for flavours {' '.join(args.flavors)} in {args.out}")


if __name__ == "__main__":
    main()
