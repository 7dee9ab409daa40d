#!/usr/bin/env python3
"""Scan shift through every chain: trace the chains of a netlist, write a shift testbench, judge its log."""

import argparse
import json
import random
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist

CHAIN_COUNT = 8
SHIFT_HALF_PERIOD_NS = 5
CLOCKS = ("core_clk", "ctl_clk")
RESETS = ("rst_n", "ctl_rst_n")
EXTRA_CYCLES = 200

FLOP = re.compile(r"^SDFHx\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")


def clock_root(netlist, instance):
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    net = netlist.pin_net(instance, "CLK")
    for _ in range(256):
        if net is None or net in netlist.ports:
            return net
        drivers = netlist.drivers_of(net)
        if not drivers:
            return None
        driver = drivers[0][0]
        master = netlist.master(driver)
        if BUFFER.match(master) or INVERTER.match(master):
            net = netlist.pin_net(driver, "A")
        elif CLOCK_GATE.match(master):
            net = netlist.pin_net(driver, "CLK")
        else:
            return None
    return None


def next_elements(netlist, net, chain_end, scan_outs):
    """Scan inputs, lockup latches and scan outputs behind a net, through buffers and inverters."""
    found = []
    queue = deque([(net, 0)])
    seen = {net}
    while queue:
        current, inversions = queue.popleft()
        if current == chain_end or current in scan_outs:
            found.append(("port", current, inversions))
        for instance, pin in netlist.loads.get(current, []):
            master = netlist.master(instance)
            if FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", instance, inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = netlist.pin_net(instance, "Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + (1 if INVERTER.match(master) else 0)))
    return found


def trace_chain(netlist, index):
    start = netlist.port_net(f"scan_in[{index}]")
    end = netlist.port_net(f"scan_out[{index}]")
    scan_outs = {netlist.port_net(f"scan_out[{other}]") for other in range(CHAIN_COUNT)} - {end}
    chain = {"index": index, "flops": 0, "latches": [], "inverters": 0, "domains": [], "errors": [], "members": []}
    net = start
    inverted = 0
    visited = set()
    previous_domain = None
    latch_since_flop = False
    while True:
        found = next_elements(netlist, net, end, scan_outs)
        if not found:
            chain["errors"].append(f"net {net} reaches no scan input, lockup latch or scan output")
            break
        if len(found) > 1:
            names = ", ".join(name for _, name, _ in found[:4])
            chain["errors"].append(f"net {net} branches to {names}")
            break
        kind, name, inversions = found[0]
        inverted ^= inversions & 1
        chain["inverters"] += inversions
        if kind == "port":
            if name != end:
                chain["errors"].append(f"the chain ends at {name}, not scan_out[{index}]")
            break
        if name in visited:
            chain["errors"].append(f"the chain loops at {name}")
            break
        visited.add(name)
        if kind == "latch":
            chain["latches"].append(name)
            latch_since_flop = True
            net = netlist.pin_net(name, "Q")
        else:
            domain = clock_root(netlist, name)
            if previous_domain is not None and domain != previous_domain and not latch_since_flop:
                chain["errors"].append(f"{name} changes from {previous_domain} to {domain} with no lockup latch")
            chain["members"].append(name)
            chain["flops"] += 1
            if not chain["domains"] or chain["domains"][-1][0] != domain:
                chain["domains"].append([domain, 0])
            chain["domains"][-1][1] += 1
            previous_domain = domain
            latch_since_flop = False
            inverted ^= 1
            net = netlist.pin_net(name, "QN")
        if net is None:
            chain["errors"].append(f"{name} has an open output")
            break
    chain["inverting"] = bool(inverted)
    return chain


def shift_pattern(index, cycles):
    bits = [index % 2 ^ step % 2 for step in range(64)]
    bits += [1 if step == 0 else 0 for step in range(64)]
    bits += [0 if step == 0 else 1 for step in range(64)]
    generator = random.Random(1000 + index)
    bits += [generator.randrange(2) for _ in range(cycles - len(bits))]
    return bits[:cycles]


def write_bench(netlist, folder, cycles, patterns):
    inputs = [port for port, kind in netlist.ports.items() if kind == "input"]
    outputs = [port for port, kind in netlist.ports.items() if kind == "output"]
    buses = {}
    for port in inputs + outputs:
        match = re.match(r"^(\w+)\[(\d+)\]$", port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(name, []).append(bit)

    def declaration(name, kind):
        bits = buses[name]
        width = "" if bits == [None] else f" [{max(bits)}:{min(bits)}]"
        return f"  {kind}{width} {name};"

    pattern_file = folder / "pattern.mem"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(CHAIN_COUNT))) + "\n")

    input_names = sorted({re.sub(r"\[\d+\]$", "", port) for port in inputs})
    output_names = sorted({re.sub(r"\[\d+\]$", "", port) for port in outputs})
    lines = ["// generated by scripts/check_scan.py; do not edit", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines += [declaration(name, "logic") for name in input_names]
    lines += [declaration(name, "wire") for name in output_names]
    lines += ["", f"  logic [{CHAIN_COUNT - 1}:0] pattern [{cycles}];", ""]
    connections = ",\n".join(f"    .{name}({name})" for name in input_names + output_names)
    lines += [f"  {netlist.top} dut (", connections, "  );", ""]
    lines += [
        "  // both clocks at the shift period; +core_lag_ns= delays core_clk behind ctl_clk",
        "  real core_lag_ns = 0.0;",
        "",
        "  initial begin",
        "    ctl_clk = 1'b0;",
        f"    forever #{SHIFT_HALF_PERIOD_NS} ctl_clk = ~ctl_clk;",
        "  end",
        "",
        "  initial begin",
        "    core_clk = 1'b0;",
        "    void'($value$plusargs(\"core_lag_ns=%f\", core_lag_ns));",
        "    #(core_lag_ns);",
        f"    forever #{SHIFT_HALF_PERIOD_NS} core_clk = ~core_clk;",
        "  end",
    ]
    lines += ["", "  initial begin"]
    for name in input_names:
        if name in CLOCKS:
            continue
        value = "1'b1" if name in RESETS or name == "scan_en" else "'0"
        lines += [f"    {name} = {value};"]
    lines += [
        f"    $readmemb(\"{pattern_file.absolute()}\", pattern);",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge core_clk);",
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        "      scan_in = pattern[cycle];",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    (folder / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")


def trace(args):
    netlist = Netlist(args.netlist)
    missing = [port for port in [f"scan_in[{i}]" for i in range(CHAIN_COUNT)] +
               [f"scan_out[{i}]" for i in range(CHAIN_COUNT)] + ["scan_en", *CLOCKS] if port not in netlist.ports]
    if missing:
        sys.exit(f"error: {args.netlist} lacks the ports {' '.join(missing)}")
    chains = [trace_chain(netlist, index) for index in range(CHAIN_COUNT)]
    longest = max(chain["flops"] for chain in chains)
    cycles = 2 * longest + EXTRA_CYCLES
    patterns = [shift_pattern(index, cycles) for index in range(CHAIN_COUNT)]

    args.out.mkdir(parents=True, exist_ok=True)
    write_bench(netlist, args.out, cycles, patterns)
    # a spare flop that nothing reads stays off the chains until a change takes it
    used = defaultdict(int)
    for _, pins in netlist.instances.values():
        for net in pins.values():
            used[net] += 1
    free_spares = [name for name, (master, pins) in netlist.instances.items()
                   if FLOP.match(master) and name.startswith("spare_")
                   and (pins.get("QN") is None or (used[pins["QN"]] == 1 and pins["QN"] not in netlist.ports))]
    scan_flops = sum(1 for master, _ in netlist.instances.values() if FLOP.match(master)) - len(free_spares)
    record = {"netlist": str(args.netlist), "cycles": cycles, "scan_flops": scan_flops, "free_spare_flops": len(free_spares),
              "chains": chains, "patterns": ["".join(map(str, bits)) for bits in patterns]}
    (args.out / "chains.json").write_text(json.dumps(record, indent=1))
    print(f"traced {CHAIN_COUNT} chains of {args.netlist}: {sum(c['flops'] for c in chains)} of {scan_flops} scan flops "
          f"and {len(free_spares)} free spare flops, {cycles} shift cycles")


def read_log(path, cycles):
    samples = {}
    done = False
    for line in open(path, errors="replace"):
        match = re.match(r"^\s*SHIFT (\d+) ([01xXzZ]+)\s*$", line)
        if match:
            samples[int(match.group(1))] = match.group(2).lower()
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done or len(samples) != cycles:
        return None
    return ["".join(samples[cycle][CHAIN_COUNT - 1 - index] for cycle in range(cycles)) for index in range(CHAIN_COUNT)]


def seen_shift(output, patterns, cycles):
    """The input chain, delay and polarity that the output follows exactly, if any."""
    flip = str.maketrans("01", "10")
    for delay in range(1, cycles - EXTRA_CYCLES // 2):
        window = output[delay:]
        for source, pattern in enumerate(patterns):
            for inverted, bits in ((False, pattern), (True, pattern.translate(flip))):
                if window == bits[:cycles - delay]:
                    return source, delay, inverted
    return None


def judge(args):
    record_path = args.out / "chains.json"
    if not record_path.exists():
        sys.exit(f"error: no traced chains in {args.out}")
    record = json.loads(record_path.read_text())
    cycles = record["cycles"]
    patterns = record["patterns"]
    outputs = read_log(args.log, cycles) if args.log.exists() else None
    if outputs is None:
        print(f"error: the shift simulation did not finish ({args.log})")
        sys.exit(1)

    flip = str.maketrans("01", "10")
    print(f"scan shift of {record['netlist']}, {cycles} cycles at {2 * SHIFT_HALF_PERIOD_NS} ns, scan_en = 1, {args.label}")
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'polarity':>9}  {'domains':<28} {'result':<6} note")
    failed = 0
    flops_on_chains = 0
    for chain in record["chains"]:
        index = chain["index"]
        length = chain["flops"]
        flops_on_chains += length
        polarity = "inverted" if chain["inverting"] else "true"
        domains = ", ".join(f"{domain or 'unclocked'} {count}" for domain, count in chain["domains"])
        expected = patterns[index][:cycles - length]
        if chain["inverting"]:
            expected = expected.translate(flip)
        observed = outputs[index][length:]
        notes = list(chain["errors"])
        if observed != expected:
            unknown = sum(1 for bit in observed if bit not in "01")
            wrong = sum(1 for a, b in zip(observed, expected) if a != b)
            notes.append(f"{wrong} of {len(expected)} bits differ ({unknown} unknown)")
            seen = seen_shift(outputs[index], patterns, cycles)
            if seen:
                source, delay, inverted = seen
                notes.append(f"scan_out[{index}] follows scan_in[{source}] after {delay} cycles, "
                             f"{'inverted' if inverted else 'true'}")
            else:
                notes.append("no delay of any scan input fits")
        passed = not notes
        failed += not passed
        print(f"{index:>5} {length:>6} {len(chain['latches']):>7} {polarity:>9}  {domains:<28} "
              f"{'pass' if passed else 'FAIL':<6} {'; '.join(notes)}")

    if flops_on_chains != record["scan_flops"]:
        print(f"FAIL  {record['scan_flops'] - flops_on_chains} scan flops are on no chain")
        failed += 1
    if failed:
        print(f"scan shift FAILED: {failed} misses")
        sys.exit(1)
    print(f"scan shift passed: {flops_on_chains} flops in {CHAIN_COUNT} chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="trace the chains and write the shift testbench")
    tracing.add_argument("--netlist", type=Path, required=True)
    tracing.add_argument("--out", type=Path, required=True)
    judging = commands.add_parser("judge", help="compare the simulated scan outputs with the traced chains")
    judging.add_argument("--out", type=Path, required=True)
    judging.add_argument("--log", type=Path, required=True)
    judging.add_argument("--label", default="both clocks in phase", help="how the clocks ran, for the report")
    args = parser.parse_args()
    if args.command == "trace":
        if not args.netlist.exists():
            sys.exit(f"error: no netlist {args.netlist}")
        trace(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
