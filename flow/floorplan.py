#!/usr/bin/env python3
"""Write the Nacrite-PCE floorplan data for the flow: the frozen outline, macros, strips and pins."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# outline frozen at RTL freeze, 1.6:1, for 46% at the start of placement
OUTLINE = (269.568, 168.480)
UTILIZATION = 0.46
ASPECT = 1.6
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
PIN_TRACK = 0.048
TAP_DISTANCE = 25.0
TAP_MASTER = "TAPCELL_ASAP7_75t_L"
MACRO_ROW_HALO = 1.08
MIN_STRIP = 14.0
KEEPOUT = 16.0
KEEPOUT_CLEARANCE = 4.0
PIN_MARGIN = 2.0

# Neighbouring macros stand apart by more than the wide-metal spacing of M4 (0.072 um), which their
# blockages, and the access wire of a pin at a macro's edge, would otherwise break.
STACK_GAP = 2 * PIN_TRACK
COLUMN_GAP = 0.096

TREE_CHANNEL = 30.0
LEAF_CHANNEL = 38.0
# the six-rule derivative: an outline of 0.432 by 0.27 um steps (1.6:1, whole rows), and the
# clearance of the leaf macro above the monitor square
R6_STEP = (0.432, 0.270)
R6_MACROS = 12
R6_SPARE_AREA = 55.0
R6_CONTROL_EAST = 110.0
# Spare islands of the derivative, centres in um. General ones sit at the middle of each 20 um
# square that held 40 cells or more in its first placement (run r6-1), outside the leaf compare; leaf
# ones sit in each pair's channel beside the read-data registers and the rule compare, and at the
# channel's north mouth, where the rule matches leave for the priority.
R6_SPARE_ISLANDS = {
    "general": [(10, 150), (30, 150), (50, 150), (70, 150), (10, 130), (30, 130), (50, 130), (70, 130),
                (30, 110), (50, 110), (70, 110), (90, 110), (30, 90), (50, 90), (30, 70), (50, 70),
                (30, 50), (50, 50), (30, 30), (50, 30), (10, 10), (30, 10), (50, 10)],
    "leaf": [(104, 10), (118, 10), (104, 30), (118, 30), (110, 50), (90, 95), (110, 95),
             (197, 10), (211, 10), (197, 30), (211, 30), (204, 50), (195, 95), (210, 95)],
}
TREE_SMALL = "fakeram7_128x64"
TREE_LARGE = "fakeram_256x64"
LEAF = "fakeram7_256x256"

# scan flops take the place of these after the floorplan
SCAN_TWIN = {
    "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
    "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
    "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L",
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_counts(path):
    counts = {}
    pattern = re.compile(r"^\s*(\d+)\s+[\d.]+\s+(\S+)\s*$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(2) != "cells":
            counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if not counts:
        sys.exit(f"error: no cell counts in {path}")
    return counts


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def tap_estimate(width, height):
    rows = round(height / ROW_HEIGHT)
    # taps alternate between rows, one every distance, plus an endcap at each row end
    return rows * (width / (2 * TAP_DISTANCE) + 2)


def macro_plan(width, height, sizes):
    small_w, small_h = sizes[TREE_SMALL]
    large_w, large_h = sizes[TREE_LARGE]
    leaf_w, leaf_h = sizes[LEAF]
    tree_east = small_w + TREE_CHANNEL
    leaf_c = tree_east + small_w + COLUMN_GAP
    leaf_d = leaf_c + leaf_w + LEAF_CHANNEL

    macros = []

    # tree block: levels zigzag across the channel, level 3 at the top of the west column
    west_levels = [(9, TREE_LARGE, large_h), (7, TREE_LARGE, large_h), (5, TREE_SMALL, small_h), (3, TREE_SMALL, small_h)]
    east_levels = [(10, TREE_LARGE, large_h), (8, TREE_LARGE, large_h), (6, TREE_SMALL, small_h), (4, TREE_SMALL, small_h)]
    for column, x, orient in ((west_levels, 0.0, "MY"), (east_levels, tree_east, "R0")):
        y = 0.0
        for level, master, macro_h in column:
            macros.append({"group": "tree", "name": f"level{level}", "master": master,
                           "pattern": rf"^u_level{level}\W(.*\W)?u_bank\W(.*\W)?u_ram$",
                           "x": x, "y": y, "orient": orient})
            y += macro_h + STACK_GAP

    # leaf columns either side of the leaf channel, macro 3 in the north-east corner.
    # Level 10 drives every leaf address from the south-west, so each leaf macro is
    # flipped about its x axis to bring its address pins to its south end.
    # A flip moves the pins off the M4 tracks by half a pitch, so flipped macros stand half a pitch off the grid.
    half = PIN_TRACK / 2
    south = snap_up(-half, PIN_TRACK) + half
    north = snap_up(south + leaf_h + STACK_GAP - half, PIN_TRACK) + half
    corner = snap_down(height - leaf_h - half, PIN_TRACK) + half
    leaf_places = [(0, leaf_c, south, "R180", "leaf_c"), (4, leaf_c, north, "R180", "leaf_c"),
                   (2, leaf_d, south, "MX", "leaf_d"), (1, leaf_d, north, "MX", "leaf_d"),
                   (3, snap_down(width - leaf_w, 0.001), corner, "MX", "corner")]
    for bank, x, y, orient, group in leaf_places:
        macros.append({"group": group, "name": f"leaf{bank}", "master": LEAF,
                       "pattern": rf"^u_leaf\W(.*\W)?u_bank{bank}\W(.*\W)?u_ram$",
                       "x": x, "y": y, "orient": orient})

    for macro in macros:
        w, h = sizes[macro["master"]]
        macro["x"] = round(macro["x"], 3)
        macro["y"] = round(macro["y"], 3)
        macro["box"] = [macro["x"], macro["y"], round(macro["x"] + w, 3), round(macro["y"] + h, 3)]
    return macros


def macro_plan_r6(width, height, sizes):
    """The derivative's floorplan: the released tree block, and the four leaf tables in a row along
    the south edge, in two pairs whose pin edges face a channel, with the north band open."""
    small_w, small_h = sizes[TREE_SMALL]
    large_w, large_h = sizes[TREE_LARGE]
    leaf_w, leaf_h = sizes[LEAF]
    tree_east = small_w + TREE_CHANNEL
    macros = []

    west_levels = [(9, TREE_LARGE, large_h), (7, TREE_LARGE, large_h), (5, TREE_SMALL, small_h), (3, TREE_SMALL, small_h)]
    east_levels = [(10, TREE_LARGE, large_h), (8, TREE_LARGE, large_h), (6, TREE_SMALL, small_h), (4, TREE_SMALL, small_h)]
    for column, x, orient in ((west_levels, 0.0, "MY"), (east_levels, tree_east, "R0")):
        y = 0.0
        for level, master, macro_h in column:
            macros.append({"group": "tree", "name": f"level{level}", "master": master,
                           "pattern": rf"^u_level{level}\W(.*\W)?u_bank\W(.*\W)?u_ram$",
                           "x": x, "y": y, "orient": orient})
            y += macro_h + STACK_GAP

    # Unflipped, so that the address and clock pins stay at the north end, next to the north band
    # that carries the key and level 10's address, and the macros stay on the M4 tracks. Table 3
    # stands flush with the east edge above the monitor square and its clearance.
    west = tree_east + small_w + COLUMN_GAP
    channel = (width - west - 4 * leaf_w - COLUMN_GAP) / 2
    pair_b = west + 2 * leaf_w + channel + COLUMN_GAP
    raised = snap_up(KEEPOUT + KEEPOUT_CLEARANCE, PIN_TRACK)
    leaf_places = [(0, west, 0.0, "MY", "pair_a"), (1, west + leaf_w + channel, 0.0, "R0", "pair_a"),
                   (2, pair_b, 0.0, "MY", "pair_b"), (3, snap_down(width - leaf_w, 0.001), raised, "R0", "pair_b")]
    for bank, x, y, orient, group in leaf_places:
        macros.append({"group": group, "name": f"leaf{bank}", "master": LEAF,
                       "pattern": rf"^u_leaf\W(.*\W)?u_bank{bank}\W(.*\W)?u_ram$",
                       "x": snap_down(x, 0.001), "y": y, "orient": orient})

    for macro in macros:
        w, h = sizes[macro["master"]]
        macro["x"] = round(macro["x"], 3)
        macro["y"] = round(macro["y"], 3)
        macro["box"] = [macro["x"], macro["y"], round(macro["x"] + w, 3), round(macro["y"] + h, 3)]
    return macros


def overlaps(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 1e-6


def short_strips(macros, width, height):
    """Rectangles under MIN_STRIP wide between a macro and the die edge or the next macro."""
    boxes = [m["box"] for m in macros]
    strips = []
    for x0, y0, x1, y1 in boxes:
        above = [b[1] for b in boxes if b[1] >= y1 - 1e-6 and overlaps(x0, x1, b[0], b[2])] + [height]
        below = [b[3] for b in boxes if b[3] <= y0 + 1e-6 and overlaps(x0, x1, b[0], b[2])] + [0.0]
        right = [b[0] for b in boxes if b[0] >= x1 - 1e-6 and overlaps(y0, y1, b[1], b[3])] + [width]
        left = [b[2] for b in boxes if b[2] <= x0 + 1e-6 and overlaps(y0, y1, b[1], b[3])] + [0.0]
        candidates = [
            [x0, y1, x1, min(above)],
            [x0, max(below), x1, y0],
            [x1, y0, min(right), y1],
            [max(left), y0, x0, y1],
        ]
        for box in candidates:
            gap = min(box[2] - box[0], box[3] - box[1])
            if 1e-6 < gap < MIN_STRIP:
                strip = [round(v, 3) for v in box]
                if strip not in strips:
                    strips.append(strip)
    return strips


def pin_plan(width, height, macros):
    tree_top = max(m["box"][3] for m in macros if m["group"] == "tree")
    tree_right = max(m["box"][2] for m in macros if m["group"] == "tree")
    tree_channel = [min(m["box"][2] for m in macros if m["name"] in ("level3", "level5", "level7", "level9")),
                    max(m["box"][0] for m in macros if m["name"] in ("level4", "level6", "level8", "level10"))]
    corner_bottom = min(m["box"][1] for m in macros if m["group"] == "corner")
    return [
        {"side": "west", "layer": "M4", "low": tree_top + PIN_MARGIN, "high": height - PIN_MARGIN,
         "ports": ["core_clk", "rst_n", "key_valid", "key_data[*]", "key_tag[*]"]},
        {"side": "north", "layer": "M5", "low": PIN_MARGIN, "high": tree_right - PIN_MARGIN,
         "ports": ["ctl_clk", "ctl_rst_n", "ctl_req", "ctl_write", "ctl_addr[*]", "ctl_wdata[*]", "ctl_ack", "ctl_rdata[*]"]},
        {"side": "east", "layer": "M4", "low": KEEPOUT + KEEPOUT_CLEARANCE, "high": corner_bottom - PIN_MARGIN,
         "ports": ["result_valid", "result_hit", "result_rule[*]", "result_tag[*]"]},
        {"side": "south", "layer": "M5", "low": tree_channel[0] + PIN_MARGIN, "high": tree_channel[1] - PIN_MARGIN,
         "ports": ["scan_en", "scan_in[*]", "scan_out[*]"]},
    ]


def pin_plan_r6(width, height, macros):
    tree_top = max(m["box"][3] for m in macros if m["group"] == "tree")
    tree_channel = [min(m["box"][2] for m in macros if m["name"] in ("level3", "level5", "level7", "level9")),
                    max(m["box"][0] for m in macros if m["name"] in ("level4", "level6", "level8", "level10"))]
    east_top = max(m["box"][3] for m in macros if m["name"] == "leaf3")
    return [
        {"side": "west", "layer": "M4", "low": tree_top + PIN_MARGIN, "high": height - PIN_MARGIN,
         "ports": ["core_clk", "rst_n", "key_valid", "key_data[*]", "key_tag[*]"]},
        {"side": "north", "layer": "M5", "low": tree_channel[0] + PIN_MARGIN, "high": R6_CONTROL_EAST,
         "ports": ["ctl_clk", "ctl_rst_n", "ctl_req", "ctl_write", "ctl_addr[*]", "ctl_wdata[*]", "ctl_ack", "ctl_rdata[*]"]},
        {"side": "east", "layer": "M4", "low": east_top + PIN_MARGIN, "high": height - PIN_MARGIN,
         "ports": ["result_valid", "result_hit", "result_rule[*]", "result_tag[*]"]},
        {"side": "south", "layer": "M5", "low": tree_channel[0] + PIN_MARGIN, "high": tree_channel[1] - PIN_MARGIN,
         "ports": ["scan_en", "scan_in[*]", "scan_out[*]"]},
    ]


def tcl_list(values):
    return "{" + " ".join(str(v) for v in values) + "}"


def write_outputs(out, plan):
    out.mkdir(parents=True, exist_ok=True)
    width, height = plan["die"][2], plan["die"][3]
    (out / "floorplan.mk").write_text(
        "# generated by flow/floorplan.py; do not edit\n"
        f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n"
        f"export CORE_AREA = 0 0 {width:.3f} {height:.3f}\n"
        f"export FLOORPLAN_DATA = {out.resolve() / 'floorplan.tcl'}\n")

    lines = ["# generated by flow/floorplan.py; do not edit",
             f"set ::floorplan_die {tcl_list(plan['die'])}",
             f"set ::floorplan_keepout {tcl_list(plan['keepout'])}",
             f"set ::floorplan_row_halo {MACRO_ROW_HALO}",
             f"set ::floorplan_tap_distance {TAP_DISTANCE}",
             f"set ::floorplan_tap_master {TAP_MASTER}",
             f"set ::floorplan_min_strip {MIN_STRIP}",
             "set ::floorplan_macros {"]
    for m in plan["macros"]:
        lines.append(f"  {{{m['master']} {{{m['pattern']}}} {m['x']:.3f} {m['y']:.3f} {m['orient']}}}")
    lines.append("}")
    lines.append("set ::floorplan_strips {")
    for strip in plan["strips"]:
        lines.append(f"  {tcl_list(strip)}")
    lines.append("}")
    lines.append("set ::floorplan_pins {")
    for group in plan["pins"]:
        lines.append(f"  {{{group['side']} {group['layer']} {group['low']:.3f} {group['high']:.3f} {tcl_list(group['ports'])}}}")
    lines.append("}")
    if "spare_islands" in plan:
        for kind, centres in plan["spare_islands"].items():
            lines.append(f"set ::floorplan_spare_islands({kind}) {{" + " ".join(f"{{{x} {y}}}" for x, y in centres) + "}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--counts", required=True, help="cell counts of the synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="folder for the generated floorplan data")
    parser.add_argument("--plan", choices=["base", "r6"], default="base",
                        help="the released floorplan, or the six-rule derivative's")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    counts = read_counts(args.counts)
    missing = [cell for cell in counts if cell not in sizes]
    if missing:
        sys.exit(f"error: no LEF size for {', '.join(sorted(missing))}")

    def area(cell):
        w, h = sizes[cell]
        return w * h

    macro_masters = {TREE_SMALL, TREE_LARGE, LEAF}
    macro_area = sum(count * area(cell) for cell, count in counts.items() if cell in macro_masters)
    cell_area = sum(count * area(SCAN_TWIN.get(cell, cell)) for cell, count in counts.items() if cell not in macro_masters)
    flops = sum(count for cell, count in counts.items() if cell in SCAN_TWIN)
    macro_count = sum(count for cell, count in counts.items() if cell in macro_masters)
    expected = 13 if args.plan == "base" else R6_MACROS
    if macro_count != expected:
        sys.exit(f"error: {macro_count} macros in the netlist, {expected} expected")

    if args.plan == "base":
        width, height = OUTLINE
        tap_area = tap_estimate(width, height) * area(TAP_MASTER)
        spare_area = 0.0
    else:
        # the smallest outline of whole steps at or under the target, with taps and spares in
        spare_area = R6_SPARE_AREA
        steps = math.ceil(math.sqrt((cell_area + macro_area + spare_area) / UTILIZATION / (R6_STEP[0] * R6_STEP[1])))
        while True:
            width, height = steps * R6_STEP[0], steps * R6_STEP[1]
            tap_area = tap_estimate(width, height) * area(TAP_MASTER)
            if (cell_area + macro_area + tap_area + spare_area) / (width * height) <= UTILIZATION:
                break
            steps += 1
        width, height = round(width, 3), round(height, 3)
    utilization = (cell_area + macro_area + tap_area + spare_area) / (width * height)
    if args.plan == "base":
        leaf_column = PIN_TRACK / 2 + 2 * sizes[LEAF][1] + STACK_GAP
        if height < leaf_column:
            sys.exit(f"error: the outline is lower than a leaf column ({leaf_column:.3f} um)")
        macros = macro_plan(width, height, sizes)
    else:
        macros = macro_plan_r6(width, height, sizes)
    keepout = [round(width - KEEPOUT, 3), 0.0, width, KEEPOUT]
    strips = short_strips(macros, width, height) + [keepout]
    if args.plan == "r6":
        # nothing under table 3 beside the monitor square
        leaf3 = next(m for m in macros if m["name"] == "leaf3")
        strips.append([leaf3["box"][0], 0.0, width, leaf3["box"][1]])
    plan = {
        "die": [0.0, 0.0, round(width, 3), round(height, 3)],
        "utilization": round(utilization, 4),
        "utilization_target": UTILIZATION,
        "aspect": ASPECT,
        "cell_area": round(cell_area, 3),
        "macro_area": round(macro_area, 3),
        "tap_area_estimate": round(tap_area, 3),
        "scan_flops": flops,
        "keepout": keepout,
        "macros": macros,
        "strips": strips,
        "pins": pin_plan(width, height, macros) if args.plan == "base" else pin_plan_r6(width, height, macros),
    }
    if args.plan == "r6":
        plan["plan"] = args.plan
        plan["spare_area_estimate"] = spare_area
        plan["spare_islands"] = R6_SPARE_ISLANDS
    write_outputs(Path(args.out), plan)
    print(f"die {width:.3f} x {height:.3f} um, cells {cell_area:.1f} um2 with {flops} scan flops, "
          f"macros {macro_area:.1f} um2, taps about {tap_area:.1f} um2, spares about {spare_area:.1f} um2, "
          f"utilization about {100 * utilization:.1f}% (target {100 * UTILIZATION:.0f}%)")


if __name__ == "__main__":
    main()
