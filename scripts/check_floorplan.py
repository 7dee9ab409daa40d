#!/usr/bin/env python3
"""Hold a placed Nacrite-PCE DEF and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

OUTLINE = (269.568, 168.480)
UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
KEEPOUT = 16.0
TREE_CHANNEL = 30.0
LEAF_CHANNEL = 38.0
MIN_LEAF_CHANNEL_R6 = 20.0
CHANNEL_TOLERANCE = 1.0
EDGE_TOLERANCE = 0.1
CHAIN_COUNT = 8
CHAIN_SPREAD = 0.02
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

PIN_SIDES = [
    (r"^(core_clk|rst_n|key_valid|key_data\[\d+\]|key_tag\[\d+\])$", "west"),
    (r"^(result_valid|result_hit|result_rule\[\d+\]|result_tag\[\d+\])$", "east"),
    (r"^ctl_\w+(\[\d+\])?$", "north"),
    (r"^scan_(en|in\[\d+\]|out\[\d+\])$", "south"),
]
# the macros' pins lie on their west edge, address pins at the north end: DEF orientation gives
# the side that the pins face and the end that holds the address pins
FACING = {"N": ("west", "north"), "FN": ("east", "north"), "FS": ("west", "south"), "S": ("east", "south")}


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


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.units for v in die.groups()]
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[self.unescape(name)] = (master, location)
        self.pins = {}
        section = self.section(text, "PINS")
        for match in re.finditer(r"-\s+(\S+)\s+\+ NET (\S+)(.*?);", section, re.S):
            name, net, rest = match.groups()
            layer = re.search(r"\+ LAYER (\w+)", rest)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            special = "+ USE POWER" in rest or "+ USE GROUND" in rest or "+ SPECIAL" in rest
            if place:
                self.pins[self.unescape(name)] = {
                    "net": self.unescape(net), "special": special, "layer": layer.group(1) if layer else None,
                    "x": int(place.group(2)) / self.units, "y": int(place.group(3)) / self.units}
        self.nets = {}
        section = self.section(text, "NETS")
        for match in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
            name, rest = match.groups()
            rest = rest.split("+")[0]
            self.nets[self.unescape(name)] = [(self.unescape(c), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
        self.wires = []
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*(?:\w+\s*)?)+)",
                                        self.section(text, "NETS")):
            self.wires.append((layer, points))
        self.blockages = []
        for layer, box in re.findall(r"-\s+LAYER\s+(\w+).*?RECT\s+(\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))",
                                     self.section(text, "BLOCKAGES"), re.S):
            values = [int(v) / self.units for v in re.findall(r"-?\d+", box)]
            self.blockages.append((layer, values))
        self.special_shapes = []
        section = self.section(text, "SPECIALNETS")
        for layer, width, points in re.findall(r"(?:NEW|ROUTED|FIXED|COVER|SHIELD)\s+(\w+)\s+(\d+)[^(]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*(?:\w+\s*)?)+)", section):
            self.special_shapes.append((layer, int(width) / self.units, points))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    @staticmethod
    def unescape(name):
        return name.replace("\\", "")


def box_of(definition, sizes, name):
    master, location = definition.components[name]
    x, y, orient = location
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def find_macro(definition, master, pattern):
    found = [name for name, (kind, _) in definition.components.items() if kind == master and re.search(pattern, name)]
    return found


class Report:
    def __init__(self):
        self.misses = []

    def check(self, ok, text):
        print(("pass  " if ok else "MISS  ") + text)
        if not ok:
            self.misses.append(text)


def check_utilization(report, definition, sizes):
    area = 0.0
    unknown = set()
    for name, (master, location) in definition.components.items():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        area += width * height
    x0, y0, x1, y1 = definition.die
    core = (x1 - x0) * (y1 - y0)
    utilization = 100.0 * area / core
    report.check(not unknown, f"every master has a LEF size{'' if not unknown else ': not ' + ', '.join(sorted(unknown))}")
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization at the start of placement {utilization:.2f}% (target {UTILIZATION}% +- {UTILIZATION_TOLERANCE})")


def check_outline(report, definition, plan=None):
    x0, y0, x1, y1 = definition.die
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    report.check(abs(ratio - ASPECT) <= ASPECT_TOLERANCE and width > height,
                 f"outline {width:.3f} x {height:.3f} um, {ratio:.4f}:1, wider east to west")
    if plan is None:
        report.check(abs(width - OUTLINE[0]) < 1e-3 and abs(height - OUTLINE[1]) < 1e-3,
                     f"outline is the frozen {OUTLINE[0]:.3f} x {OUTLINE[1]:.3f} um")
    else:
        planned = plan["die"]
        report.check(abs(width - planned[2]) < 1e-3 and abs(height - planned[3]) < 1e-3,
                     f"outline is the derivative's planned {planned[2]:.3f} x {planned[3]:.3f} um")


def check_keepout(report, definition, sizes):
    x0, y0, x1, y1 = definition.die
    square = [x1 - KEEPOUT, y0, x1, y0 + KEEPOUT]
    cells = [name for name, (master, location) in definition.components.items()
             if location and master in sizes and overlaps(box_of(definition, sizes, name), square)]
    report.check(not cells, f"no cell in the {KEEPOUT:.0f} um monitor square{': ' + ', '.join(cells[:5]) if cells else ''}")
    low_layers = {"M1", "M2", "M3", "M4", "M5"}
    shapes = 0
    for layer, width, points in definition.special_shapes:
        if layer not in low_layers:
            continue
        coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
        xs, ys = [], []
        for cx, cy in coordinates:
            xs.append(xs[-1] if cx == "*" else int(cx) / definition.units)
            ys.append(ys[-1] if cy == "*" else int(cy) / definition.units)
        half = width / 2
        box = [min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half]
        if overlaps(box, square):
            shapes += 1
    report.check(shapes == 0, f"no M1 to M5 supply shape in the monitor square ({shapes} found)")
    if not definition.wires:
        return
    wires = 0
    for layer, points in definition.wires:
        if layer not in low_layers:
            continue
        coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
        xs, ys = [], []
        for cx, cy in coordinates:
            xs.append(xs[-1] if cx == "*" else int(cx) / definition.units)
            ys.append(ys[-1] if cy == "*" else int(cy) / definition.units)
        if overlaps([min(xs), min(ys), max(xs), max(ys)], square) or any(
                square[0] < x < square[2] and square[1] < y < square[3] for x, y in zip(xs, ys)):
            wires += 1
    report.check(wires == 0, f"no M1 to M5 signal wire in the monitor square ({wires} found)")
    covered = sorted({layer for layer, box in definition.blockages if layer in low_layers
                      and box[0] <= square[0] + 1e-6 and box[1] <= square[1] + 1e-6
                      and box[2] >= square[2] - 1e-6 and box[3] >= square[3] - 1e-6})
    report.check(covered == sorted(low_layers), f"routing blockages over the monitor square on {', '.join(covered) or 'no layer'}")


def check_pins(report, definition):
    x0, y0, x1, y1 = definition.die
    wrong = []
    counted = 0
    for name, pin in definition.pins.items():
        if pin["special"]:
            continue
        side = None
        if abs(pin["x"] - x0) < EDGE_TOLERANCE:
            side = "west"
        elif abs(pin["x"] - x1) < EDGE_TOLERANCE:
            side = "east"
        elif abs(pin["y"] - y0) < EDGE_TOLERANCE:
            side = "south"
        elif abs(pin["y"] - y1) < EDGE_TOLERANCE:
            side = "north"
        expected = next((want for pattern, want in PIN_SIDES if re.match(pattern, name)), None)
        counted += 1
        if expected is None or side != expected:
            wrong.append(f"{name} on {side}, wanted {expected}")
        elif expected == "east" and pin["y"] < y0 + KEEPOUT:
            wrong.append(f"{name} beside the monitor square")
        elif expected == "south" and pin["x"] > (x0 + x1) / 2:
            wrong.append(f"{name} in the east half of the south edge")
        if pin["layer"] and pin["layer"] not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {pin['layer']}")
    report.check(counted > 0 and not wrong, f"{counted} signal pins on their sides{': ' + '; '.join(wrong[:5]) if wrong else ''}")


def check_macros(report, definition, sizes):
    x0, y0, x1, y1 = definition.die
    boxes = {}
    orients = {}
    macros = [("fakeram7_128x64", level, rf"^u_level{level}\W(.*\W)?u_bank\W(.*\W)?u_ram$") for level in (3, 4, 5, 6)]
    macros += [("fakeram_256x64", level, rf"^u_level{level}\W(.*\W)?u_bank\W(.*\W)?u_ram$") for level in (7, 8, 9, 10)]
    macros += [("fakeram7_256x256", f"leaf{bank}", rf"^u_leaf\W(.*\W)?u_bank{bank}\W(.*\W)?u_ram$") for bank in range(5)]
    for master, key, pattern in macros:
        found = find_macro(definition, master, pattern)
        report.check(len(found) == 1, f"one {master} for {key} (found {len(found)})")
        if len(found) == 1 and definition.components[found[0]][1]:
            boxes[key] = box_of(definition, sizes, found[0])
            orients[key] = definition.components[found[0]][1][2]
    if len(boxes) != 13:
        return

    def near(a, b):
        return abs(a - b) < EDGE_TOLERANCE

    def facing(key):
        return FACING.get(orients[key], (None, None))

    west, east = [3, 5, 7, 9], [4, 6, 8, 10]
    report.check(all(facing(k) == ("east", "north") for k in west) and all(facing(k) == ("west", "north") for k in east),
                 "tree columns face each other, address pins north (west column pins east, east column pins west)")
    report.check(all(near(boxes[k][0], x0) for k in west), "west tree column flush with the west edge")
    for column in (west, east):
        stacked = all(near(boxes[upper][1], boxes[lower][3]) for upper, lower in zip(column, column[1:]))
        report.check(stacked and near(boxes[column[-1]][1], y0),
                     f"levels {', '.join(map(str, column))} top-down, abutting, flush with the south edge")
    channel = boxes[4][0] - boxes[3][2]
    report.check(abs(channel - TREE_CHANNEL) <= CHANNEL_TOLERANCE, f"tree channel {channel:.2f} um")

    leaf_c, leaf_d = ["leaf0", "leaf4"], ["leaf2", "leaf1"]
    report.check(all(facing(k) == ("east", "south") for k in leaf_c), "leaf column C pins east, address pins south")
    report.check(all(facing(k) == ("west", "south") for k in leaf_d + ["leaf3"]),
                 "leaf column D and macro 3 pins west, address pins south")
    report.check(near(boxes["leaf0"][1], y0) and near(boxes["leaf4"][1], boxes["leaf0"][3]) and near(boxes["leaf0"][0], boxes[4][2]),
                 "leaf column C: macro 0 south, macro 4 north, flush with the tree block")
    report.check(near(boxes["leaf2"][1], y0) and near(boxes["leaf1"][1], boxes["leaf2"][3]),
                 "leaf column D: macro 2 south, macro 1 north")
    channel = boxes["leaf2"][0] - boxes["leaf0"][2]
    report.check(abs(channel - LEAF_CHANNEL) <= CHANNEL_TOLERANCE, f"leaf channel {channel:.2f} um")
    report.check(near(boxes["leaf3"][2], x1) and abs(boxes["leaf3"][3] - y1) < 0.05, "leaf macro 3 in the north-east corner")
    names = list(boxes)
    clash = [f"{a}/{b}" for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    outside = [k for k, b in boxes.items() if b[0] < x0 - 1e-6 or b[1] < y0 - 1e-6 or b[2] > x1 + 1e-6 or b[3] > y1 + 1e-6]
    report.check(not clash and not outside, f"macros inside the die and apart{': ' + ', '.join(clash + outside) if clash or outside else ''}")


def check_macros_r6(report, definition, sizes, plan):
    """The six-rule derivative: the released tree block, and four leaf tables along the south edge in
    two pairs facing their channels, table 3 clear of the monitor square."""
    x0, y0, x1, y1 = definition.die
    boxes = {}
    orients = {}
    macros = [("fakeram7_128x64", level, rf"^u_level{level}\W(.*\W)?u_bank\W(.*\W)?u_ram$") for level in (3, 4, 5, 6)]
    macros += [("fakeram_256x64", level, rf"^u_level{level}\W(.*\W)?u_bank\W(.*\W)?u_ram$") for level in (7, 8, 9, 10)]
    macros += [("fakeram7_256x256", f"leaf{bank}", rf"^u_leaf\W(.*\W)?u_bank{bank}\W(.*\W)?u_ram$") for bank in range(4)]
    for master, key, pattern in macros:
        found = find_macro(definition, master, pattern)
        report.check(len(found) == 1, f"one {master} for {key} (found {len(found)})")
        if len(found) == 1 and definition.components[found[0]][1]:
            boxes[key] = box_of(definition, sizes, found[0])
            orients[key] = definition.components[found[0]][1][2]
    extra = find_macro(definition, "fakeram7_256x256", r"u_bank4\W")
    report.check(not extra, "no fifth leaf table")
    if len(boxes) != 12:
        return

    def near(a, b):
        return abs(a - b) < EDGE_TOLERANCE

    def facing(key):
        return FACING.get(orients[key], (None, None))

    west, east = [3, 5, 7, 9], [4, 6, 8, 10]
    report.check(all(facing(k) == ("east", "north") for k in west) and all(facing(k) == ("west", "north") for k in east),
                 "tree columns face each other, address pins north (west column pins east, east column pins west)")
    report.check(all(near(boxes[k][0], x0) for k in west), "west tree column flush with the west edge")
    for column in (west, east):
        stacked = all(near(boxes[upper][1], boxes[lower][3]) for upper, lower in zip(column, column[1:]))
        report.check(stacked and near(boxes[column[-1]][1], y0),
                     f"levels {', '.join(map(str, column))} top-down, abutting, flush with the south edge")
    channel = boxes[4][0] - boxes[3][2]
    report.check(abs(channel - TREE_CHANNEL) <= CHANNEL_TOLERANCE, f"tree channel {channel:.2f} um")

    report.check(facing("leaf0") == ("east", "north") and facing("leaf2") == ("east", "north"),
                 "leaf tables 0 and 2 pins east, address pins north")
    report.check(facing("leaf1") == ("west", "north") and facing("leaf3") == ("west", "north"),
                 "leaf tables 1 and 3 pins west, address pins north")
    report.check(near(boxes["leaf0"][0], boxes[4][2]) and all(near(boxes[k][1], y0) for k in ("leaf0", "leaf1", "leaf2")),
                 "leaf tables 0 to 2 flush with the south edge, table 0 flush with the tree block")
    channels = [boxes["leaf1"][0] - boxes["leaf0"][2], boxes["leaf3"][0] - boxes["leaf2"][2]]
    report.check(abs(channels[0] - channels[1]) <= CHANNEL_TOLERANCE and min(channels) >= MIN_LEAF_CHANNEL_R6,
                 f"leaf channels {channels[0]:.2f} and {channels[1]:.2f} um (at least {MIN_LEAF_CHANNEL_R6})")
    report.check(near(boxes["leaf3"][2], x1) and boxes["leaf3"][1] >= y0 + KEEPOUT + 4.0 - 1e-6,
                 "leaf table 3 flush with the east edge, clear of the monitor square")
    planned = {m["name"]: m["box"] for m in plan["macros"]}
    moved = [k for k in ("leaf0", "leaf1", "leaf2", "leaf3") if any(abs(a - b) > 1e-3 for a, b in zip(boxes[k], planned.get(k, [0] * 4)))]
    report.check(not moved, f"leaf tables where the floorplan data puts them{': ' + ', '.join(moved) if moved else ''}")
    names = list(boxes)
    clash = [f"{a}/{b}" for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    outside = [k for k, b in boxes.items() if b[0] < x0 - 1e-6 or b[1] < y0 - 1e-6 or b[2] > x1 + 1e-6 or b[3] > y1 + 1e-6]
    report.check(not clash and not outside, f"macros inside the die and apart{': ' + ', '.join(clash + outside) if clash or outside else ''}")


def check_chains(report, definition):
    loads = {}
    drives = {}
    for net, pins in definition.nets.items():
        for component, pin in pins:
            if component == "PIN":
                continue
            if pin in ("QN", "Q", "Y"):
                drives[component] = net
            else:
                loads.setdefault(net, []).append((component, pin))
    port_net = {name: pin["net"] for name, pin in definition.pins.items()}

    def next_hop(net, end):
        # the nearest scan input behind this net, through buffers, inverters and the lockup latch
        frontier, seen = [net], {net}
        while frontier:
            current = frontier.pop(0)
            if current == end and current != net:
                return "end"
            for component, pin in loads.get(current, []):
                if pin == "SI":
                    return component
            for component, pin in loads.get(current, []):
                master = definition.components.get(component, ("", None))[0]
                if pin in ("A", "D") and re.match(r"^(BUF|HB|INV|CKINV|CKBUF|DLL)", master):
                    following = drives.get(component)
                    if following and following not in seen:
                        seen.add(following)
                        frontier.append(following)
        return "end" if net == end else None

    lengths = []
    for index in range(CHAIN_COUNT):
        net = port_net.get(f"scan_in[{index}]")
        end = port_net.get(f"scan_out[{index}]")
        flops = 0
        visited = set()
        complete = False
        while net is not None:
            step = next_hop(net, end)
            if step == "end":
                complete = True
                break
            if step is None or step in visited:
                break
            visited.add(step)
            flops += 1
            net = drives.get(step)
        report.check(complete, f"chain {index}: scan_in[{index}] to scan_out[{index}] through {flops} flops")
        lengths.append(flops if complete else 0)
    if lengths and min(lengths) > 0:
        mean = sum(lengths) / len(lengths)
        spread = max(lengths) - min(lengths)
        report.check(spread <= max(4, CHAIN_SPREAD * mean), f"chain lengths {min(lengths)} to {max(lengths)}")


def check_settings(report, config):
    text = Path(config).read_text()
    values = dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", text, re.M))
    low, high = values.get("MIN_ROUTING_LAYER"), values.get("MAX_ROUTING_LAYER")
    report.check(low in SIGNAL_LAYERS and high == "M7", f"signal routing layers {low} to {high} within M1 to M7")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF at the start of placement, scan flops in")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--plan", help="the six-rule derivative's floorplan data (floorplan.json); the released floorplan without it")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    report = Report()
    start = Def(args.start)
    check_utilization(report, start, sizes)
    placed = Def(args.placed)
    plan = None
    if args.plan:
        import json
        plan = json.loads(Path(args.plan).read_text())
        if plan.get("plan") != "r6":
            report.check(False, f"{args.plan} is not the derivative's floorplan data")
    check_outline(report, placed, plan)
    check_keepout(report, placed, sizes)
    check_pins(report, placed)
    if plan is None:
        check_macros(report, placed, sizes)
    else:
        check_macros_r6(report, placed, sizes, plan)
    check_chains(report, placed)
    check_settings(report, args.config)
    if report.misses:
        print(f"{len(report.misses)} checks missed")
        sys.exit(1)
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
