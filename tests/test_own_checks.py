#!/usr/bin/env python3
"""The project's own checks fail on broken copies of their inputs."""

import functools
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECKS = ROOT / "tools" / "checks.mk"
SCRIPTS = ROOT / "scripts"
FLOW = ROOT / "build" / "flow"
WORK = ROOT / "build" / "checks" / "tests"


def latest(suffix):
    final = FLOW / "final" / f"nacrite_pce{suffix}"
    if final.exists():
        return final
    stages = sorted((FLOW / "def").glob(f"[0-9]_*{suffix}"))
    if not stages:
        raise FileNotFoundError(f"no design ending in {suffix} under {FLOW}")
    return stages[-1]


def make(target, **variables):
    command = ["make", "--no-print-directory", "-f", str(CHECKS), target]
    command += [f"{name}={value}" for name, value in variables.items()]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def script(name, *arguments):
    return subprocess.run([sys.executable, str(SCRIPTS / name), *map(str, arguments)], capture_output=True, text=True)


def expect_failure(result, *evidence):
    output = result.stdout + result.stderr
    assert result.returncode != 0, f"the check passed a broken input:\n{output}"
    for pattern in evidence:
        assert re.search(pattern, output, re.M), f"the failure does not show /{pattern}/:\n{output}"
    return output


def chain_row(index):
    return rf"^\s+{index}\s+\d+\s+\d+\s+\w+\s+.*FAIL"


# one copy of the latest netlist serves every case, since the flow may rewrite it meanwhile
@functools.lru_cache(maxsize=None)
def netlist_text():
    return latest(".v").read_text()


# scan chains

@functools.lru_cache(maxsize=None)
def traced_chains():
    folder = WORK / "scan_trace"
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "netlist.v"
    netlist.write_text(netlist_text())
    result = script("check_scan.py", "trace", "--netlist", netlist, "--out", folder)
    assert result.returncode == 0, result.stdout + result.stderr
    return json.loads((folder / "chains.json").read_text())["chains"]


def instance_block(text, name):
    match = re.search(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.M | re.S)
    assert match, f"no instance {name} in the netlist"
    return match


def pin_connection(block_text, pin):
    match = re.search(r"\." + pin + r"\((.*?)\)(?=\s*[,)])", block_text, re.S)
    assert match, f"no pin {pin} in {block_text[:80]}"
    return match


def reconnect(text, name, pin, connection):
    block = instance_block(text, name)
    body = block.group(0)
    old = pin_connection(body, pin)
    body = body[:old.start(1)] + connection + body[old.end(1):]
    return text[:block.start()] + body + text[block.end():]


def shift_broken_netlist(label, edit):
    folder = WORK / f"scan_{label}"
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "netlist.v"
    netlist.write_text(edit(netlist_text()))
    return make("check-scan", CHECK_NETLIST=netlist, SCAN_DIR=folder)


def test_scan_fails_on_swapped_links():
    chains = traced_chains()
    first = chains[2]["members"][100]
    second = chains[3]["members"][200]

    def swap(text):
        into_first = pin_connection(instance_block(text, first).group(0), "SI").group(1)
        into_second = pin_connection(instance_block(text, second).group(0), "SI").group(1)
        text = reconnect(text, first, "SI", into_second)
        return reconnect(text, second, "SI", into_first)

    output = expect_failure(shift_broken_netlist("swap", swap), chain_row(2), chain_row(3))
    assert re.search(r"^\s+0\s.*pass", output, re.M), "an untouched chain failed too"


def test_scan_fails_on_cut_link():
    member = traced_chains()[5]["members"][300]
    expect_failure(shift_broken_netlist("cut", lambda text: reconnect(text, member, "SI", "1'b0")), chain_row(5))


def test_scan_simulation_fails_where_the_trace_passes():
    # the chain still traces, but one flop shifts its functional input
    member = traced_chains()[6]["members"][50]
    output = expect_failure(shift_broken_netlist("scan_enable", lambda text: reconnect(text, member, "SE", "1'b0")),
                            chain_row(6), r"bits differ")
    row = next(line for line in output.splitlines() if re.match(r"^\s+6\s", line))
    assert "reaches no" not in row and "branches" not in row, "the trace, not the simulation, found the fault"


def test_scan_fails_on_taken_spare_off_the_chains():
    # a spare flop whose output a change reads must be on a chain
    def take(text):
        flop = re.search(r"^\s*SDFH\S+\s+(spare_\S+)\s+\(", text, re.M).group(1)
        gate = re.search(r"^\s*INV\S+\s+(spare_\S+)\s+\(", text, re.M).group(1)
        block = instance_block(text, flop)
        body = block.group(0)[:-2] + ",\n    .QN(spare_taken));"
        text = text[:block.start()] + body + text[block.end():]
        return reconnect(text, gate, "A", "spare_taken")

    expect_failure(shift_broken_netlist("spare", take), r"scan flops are on no chain")


def test_scan_fails_without_lockup_latch():
    # the latch becomes a buffer, so the chain races across the clocks once core_clk is late
    chain = next(chain for chain in traced_chains() if chain["latches"])
    latch = chain["latches"][0]

    def bypass(text):
        block = instance_block(text, latch)
        data = pin_connection(block.group(0), "D").group(1)
        output = pin_connection(block.group(0), "Q").group(1)
        return text[:block.start()] + f"\n BUFx2_ASAP7_75t_L {latch} (.A({data}), .Y({output}));" + text[block.end():]

    index = chain["index"]
    output = expect_failure(shift_broken_netlist("lockup", bypass), chain_row(index), r"with no lockup latch")
    assert re.search(rf"^\s+{index}\s.*FAIL.*bits differ", output, re.M), "the late core_clk shift did not miss"


# reset simulation

def reset_broken_rtl(label, file_name, old, new):
    folder = WORK / f"xprop_{label}"
    rtl = folder / "rtl"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", rtl)
    source = (rtl / file_name).read_text()
    assert old in source, f"{file_name} has changed: the test's patch no longer applies"
    (rtl / file_name).write_text(source.replace(old, new))
    return make("check-xprop-rtl", XPROP_RTL_DIR=rtl, XPROP_DIR=folder)


def test_xprop_fails_without_result_valid_reset():
    old = "    if (reset)\n      result_valid <= 1'b0;\n    else\n      result_valid <= result_load;\n"
    new = "    result_valid <= result_load;\n"
    output = expect_failure(reset_broken_rtl("result_valid", "pce_resolve.sv", old, new), r"FAIL\s+result_valid")
    assert re.search(r"^ctl_ack\s.*pass", output, re.M), "an output with its reset failed too"


def test_xprop_netlist_fails_on_register_without_reset():
    # one result flop loads its own complement, so that no reset reaches it
    text = netlist_text()
    name = re.search(r"^\s*SDFH\w+\s+\\?(u_resolve\.result_tag\[0\]\S*)\s+\(", text, re.M).group(1)
    output_net = pin_connection(instance_block(text, name).group(0), "QN").group(1)
    folder = WORK / "xprop_netlist"
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "netlist.v"
    netlist.write_text(reconnect(text, name, "D", output_net))
    output = expect_failure(make("check-xprop-netlist", CHECK_NETLIST=netlist, XPROP_DIR=folder), r"FAIL\s+result_tag")
    assert re.search(r"^result_valid\s.*pass", output, re.M), "an output with its reset failed too"


# threshold mix

def test_vt_fails_above_limit():
    folder = WORK / "vt"
    folder.mkdir(parents=True, exist_ok=True)
    text = latest(".def").read_text()
    logic = re.findall(r"^\s*- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_L\b", text, re.M)
    swaps = int(0.4 * len(logic))

    def to_slvt(match):
        nonlocal swaps
        if swaps <= 0:
            return match.group(0)
        swaps -= 1
        return match.group(1) + "_ASAP7_75t_SL"

    doctored = re.sub(r"^(\s*- \S+ (?!TAPCELL|FILLER|DECAP)\w+)_ASAP7_75t_L\b", to_slvt, text, flags=re.M)
    design = folder / "slvt_heavy.def"
    design.write_text(doctored)
    expect_failure(script("check_vt.py", design), r"^FAIL\s+SLVT is")


# clock arrivals

@functools.lru_cache(maxsize=None)
def clock_arrivals():
    folder = WORK / "clocks"
    make("check-clocks", CLOCK_DIR=folder)
    arrivals = folder / "arrivals.tsv"
    assert arrivals.exists(), "the timer wrote no clock arrivals"
    return arrivals


def test_clocks_fail_on_late_port_register():
    arrivals = clock_arrivals()
    lines = arrivals.read_text().splitlines()
    key = sorted(line.split("\t")[2] for line in lines if line.startswith("port\tkey\t"))[0]
    doctored = []
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "sink" and fields[2] == "slow" and fields[4] == key:
            fields[5:7] = [f"{float(value) + 120.0:.3f}" for value in fields[5:7]]
        doctored.append("\t".join(fields))
    copy = arrivals.with_name("late_key_register.tsv")
    copy.write_text("\n".join(doctored) + "\n")
    expect_failure(script("check_clocks.py", copy), r"^core_clk\s+slow\s+key\s.*FAIL", r"key registers on core_clk at slow")


def test_clocks_fail_on_forced_window():
    expect_failure(script("check_clocks.py", clock_arrivals(), "--window-ps", "0.1"), r"^FAIL\s+\d+ of \d+ \w+ registers")


# macro corner factors

def test_corner_factor_fails_on_changed_sdc():
    library = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    copy = WORK / "corner_factor" / "interfaces.sdc"
    copy.parent.mkdir(parents=True, exist_ok=True)
    text = (ROOT / "constraints" / "interfaces.sdc").read_text()
    copy.write_text(re.sub(r"set macro_late \[expr \{[\d.]+", "set macro_late [expr {1.10", text))
    expect_failure(script("corner_factor.py", "--lib-dir", library, "--sdc", copy), r"^MISS\s+.*late 1.1\b")


# the flow's timing against sign-off's

def correlate_inputs(flow_lines):
    folder = WORK / "correlate"
    shutil.rmtree(folder, ignore_errors=True)
    facts = folder / "signoff" / "func" / "FF" / "sta.tsv"
    facts.parent.mkdir(parents=True)
    facts.write_text("slack\tmin\thold\t0\t0.010\tu_a/D\tu_b/QN\nslack\tmin\thold\t0\t0.020\tu_c/SI\tu_a/QN\n")
    table = folder / "extraction.func.FF.tsv"
    table.write_text("".join(line + "\n" for line in flow_lines))
    return folder / "signoff", table


GOOD_ENDS = ["end\tmin\tu_a/D\t11.00\t150.00", "end\tmin\tu_c/SI\t19.50\t151.00"]


def test_correlate_fails_on_unread_line():
    signoff, table = correlate_inputs(GOOD_ENDS)
    good = script("correlate.py", "--signoff", signoff, "--flow", table)
    assert good.returncode == 0 and re.search(r"register D\s+1\s+1\.00", good.stdout), good.stdout + good.stderr
    signoff, table = correlate_inputs(GOOD_ENDS + ["end\tmin\tu_d/D"])
    expect_failure(script("correlate.py", "--signoff", signoff, "--flow", table), r"unread line")


def test_correlate_fails_on_missing_endpoint():
    signoff, table = correlate_inputs(GOOD_ENDS[:1])
    expect_failure(script("correlate.py", "--signoff", signoff, "--flow", table), r"1 endpoints on one side only, such as u_c/SI")


def test_correlate_takes_the_worst_path_group():
    # an endpoint under a crossing bound is listed in each of its path groups, the bound's first
    signoff, table = correlate_inputs(["end\tmin\tu_a/D\t11.00\t150.00", "end\tmin\tu_a/D\t3500.00\t150.00",
                                       "end\tmin\tu_c/SI\t19.50\t151.00"])
    result = script("correlate.py", "--signoff", signoff, "--flow", table)
    assert result.returncode == 0 and re.search(r"register D\s+1\s+1\.00", result.stdout), result.stdout + result.stderr


def test_table_clocks_fail_on_unread_line():
    folder = WORK / "table_clocks"
    folder.mkdir(parents=True, exist_ok=True)
    good = ["macro\tu_level3.u_bank.u_ram\tfakeram7_128x64\t264.1\t309.0",
            "read\tu_level3.u_bank.u_ram\tu_level3.u_bank.u_ram\tu_level3.u_logic.take_left_q\t309.0\t253.7\t20.1\t25.8\t253.7\t298.6"]
    table = folder / "SS.tsv"
    table.write_text("".join(line + "\n" for line in good))
    result = script("table_clocks.py", table)
    assert result.returncode == 0 and re.search(r"level 3\s+264\.1 / 309\.0.*\+35\.2", result.stdout), result.stdout + result.stderr
    table.write_text("".join(line + "\n" for line in good + ["arrival\tu_level3.u_bank.u_ram\t1.0"]))
    expect_failure(script("table_clocks.py", table), r"unread line")
    table.write_text(good[0] + "\n")
    expect_failure(script("table_clocks.py", table), r"has no read-cycle path")


def grade_design_copy(label):
    folder = WORK / label
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copy(ROOT / "design.json", folder / "design.json")
    return folder / "design.json"


def test_grade_design_fails_on_missing_constraints():
    design = grade_design_copy("grade_design")
    good = script("eco_design.py", "--design", design, "--root", ROOT, "--core-period-ns", "0.714",
                  "--flow-sdc", "constraints/g1400/flow.sdc", "constraints/g1400/layout.sdc")
    assert good.returncode == 0, good.stdout + good.stderr
    clocks = {clock["port"]: clock["period_ns"] for clock in json.loads(design.read_text())["clocks"]}
    assert clocks == {"core_clk": 0.714, "ctl_clk": 4.0}, clocks
    design = grade_design_copy("grade_design_missing")
    expect_failure(script("eco_design.py", "--design", design, "--root", ROOT, "--core-period-ns", "0.714",
                          "--flow-sdc", "constraints/g1400/missing.sdc"), r"no such constraints: constraints/g1400/missing.sdc")


def test_run_figures_fails_on_missing_figure():
    folder = WORK / "run_figures"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    figures = {name: 1.0 for name in RUN_FIGURES}
    (folder / "report.json").write_text(json.dumps({"figures": figures}))
    good = script("run_figures.py", f"good={folder}")
    assert good.returncode == 0 and "- 1.00" in good.stdout, good.stdout + good.stderr
    del figures["leakage_power_mw"]
    (folder / "report.json").write_text(json.dumps({"figures": figures}))
    expect_failure(script("run_figures.py", f"bad={folder}"), r"lacks leakage_power_mw")


RUN_FIGURES = [line.split('"')[1] for line in (SCRIPTS / "run_figures.py").read_text().splitlines()
               if line.startswith('    ("')]


def test_same_sites_fails_on_moved_spare():
    reference = FLOW / "final" / "nacrite_pce.def"
    text = reference.read_text()
    match = re.search(r"(- spare_\S+ \S+ \+ (?:FIXED|PLACED) \( )(\d+)", text)
    assert match, "no spare cell in the base DEF"
    moved = WORK / "same_sites" / "moved.def"
    moved.parent.mkdir(parents=True, exist_ok=True)
    moved.write_text(text[:match.start(2)] + str(int(match.group(2)) + 54) + text[match.end(2):])
    good = script("check_same_sites.py", "--reference", reference, "--placed", reference)
    assert good.returncode == 0, good.stdout + good.stderr
    expect_failure(script("check_same_sites.py", "--reference", reference, "--placed", moved), r"^MISS  spare_", r"FAIL  1 macros")


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
            print(f"pass  {name}")
        except Exception as error:
            failures += 1
            print(f"FAIL  {name}\n{error}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
