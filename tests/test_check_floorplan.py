#!/usr/bin/env python3
"""The floorplan check passes the placed design and fails each perturbed copy of it."""

import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"


def run(start, placed, config, lefs):
    command = [sys.executable, str(CHECK), "--start", str(start), "--placed", str(placed),
               "--config", str(config), "--lef", *map(str, lefs)]
    return subprocess.run(command, capture_output=True, text=True)


def flip_corner_macro(text):
    # leaf macro 3 turned to face east
    return re.sub(r"(- \S*u_leaf\S*u_bank3\S*u_ram fakeram7_256x256 \+ \w+ \( -?\d+ -?\d+ \) )FS ", r"\1FN ", text, count=1)


def cell_in_monitor_square(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x = int(die.group(3)) - 4000
    return re.sub(r"(- \S+ SDFHx\d_ASAP7_75t_\w+ \+ PLACED \( )-?\d+ -?\d+( \) \w+)", rf"\g<1>{x} 2000\2", text, count=1)


def short_chain(text):
    # the first scan input left open
    return re.sub(r"\( (\S+) SI \)", r"( \1 SI_OPEN )", text, count=1)


def key_pin_on_east_edge(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    east = die.group(3)
    return re.sub(r"(- key_valid \+ NET key_valid.*?\+ (?:PLACED|FIXED) \( )-?\d+( -?\d+ \))", rf"\g<1>{east}\2", text, count=1, flags=re.S)


def main():
    build = ROOT / "build" / "flow"
    start = Path(sys.argv[1]) if len(sys.argv) > 1 else build / "def" / "3_1_place_gp_skip_io.def"
    placed = Path(sys.argv[2]) if len(sys.argv) > 2 else build / "def" / "3_3_place_gp.def"
    config = ROOT / "flow" / "config.mk"
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    lefs = [lef_dir / name for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                                        "fakeram7_128x64.lef", "fakeram_256x64.lef", "fakeram7_256x256.lef")]

    failures = 0
    result = run(start, placed, config, lefs)
    if result.returncode != 0:
        print("FAIL  the placed design does not pass\n" + result.stdout)
        failures += 1
    else:
        print("pass  the placed design passes")

    text = placed.read_text()
    with tempfile.TemporaryDirectory() as folder:
        for perturb in (flip_corner_macro, cell_in_monitor_square, short_chain, key_pin_on_east_edge):
            changed = perturb(text)
            if changed == text:
                print(f"FAIL  {perturb.__name__} changed nothing")
                failures += 1
                continue
            copy = Path(folder) / f"{perturb.__name__}.def"
            copy.write_text(changed)
            result = run(start, copy, config, lefs)
            if result.returncode == 0:
                print(f"FAIL  {perturb.__name__} passes the check")
                failures += 1
            else:
                misses = [line for line in result.stdout.splitlines() if line.startswith("MISS")]
                print(f"pass  {perturb.__name__} fails: {misses[0] if misses else result.stdout.strip()[-80:]}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
