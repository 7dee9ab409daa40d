#!/usr/bin/env python3
"""The path class script reads a complete timing folder and fails on a truncated or incomplete one."""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "path_classes.py"
REGISTER = "SDFHx1_ASAP7_75t_L"
MACRO = "fakeram7_128x64"

# one path of each class: startpoint pin, endpoint pin, slack in ps
PATHS = [
    ("u_control.read_data[0]$_DFF_P_/QN", "u_ctl_port.ctl_rdata[0]$_SDFFE_PP0P_/D", 612.3),
    ("key_valid", "u_key_input.input_valid$_SDFF_PP0_/D", 230.8),
    ("u_resolve.result_valid$_SDFF_PP0_/QN", "result_valid", 156.8),
    ("u_level3.u_bank.u_ram/rd_out[2]", "u_level3.u_logic.take_left_q$_DFF_P_/D", 25.8),
    ("u_level2.u_logic.take_left_q$_DFF_P_/QN", "u_level3.u_bank.u_ram/addr_in[0]", 54.8),
    ("u_control.g_data[0].word_q[20]$_DFF_P_/QN", "u_level7.u_bank.u_ram/wd_in[20]", 96.2),
    ("u_level10.u_logic.node_valid$_SDFF_PP0_/QN", "u_leaf.u_bank2.u_ram/we_in", 154.1),
    ("u_level10.u_logic.node_valid$_SDFF_PP0_/QN", "u_leaf.u_bank2.u_ram/ce_in", 95.9),
    ("u_level9.u_logic.key_q[7]$_DFF_P_/QN", "u_level9.u_logic.key_q[8]$_DFF_P_/SI", 283.6),
    ("u_level0.u_logic.key_q[89]$_DFF_P_/QN", "u_level0.u_logic.take_left_q$_DFF_P_/D", 45.7),
    ("u_leaf.u_bank4.u_ram/rd_out[63]", "u_leaf.info_q[61]$_DFF_P_/D", 403.6),
    ("u_leaf.compare_key_q[41]$_DFF_P_/QN", "u_leaf.match_hit[4]$_DFF_P_/D", 165.4),
    ("u_leaf.read_valid$_SDFF_PP0_/QN", "u_leaf.match_valid$_SDFF_PP0_/D", 362.2),
    ("u_control.state[0]$_DFFE_PP_/QN", "u_control.pending$_SDFFE_PP0P_/D", 94.8),
]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def master(pin):
    return MACRO if "u_ram" in pin else REGISTER


def line(delay, time, text, edge="^"):
    numbers = (f"{delay:10.4f}" if delay is not None else " " * 10) + f"{time:10.4f}"
    return f"{'':20}{numbers} {edge} {text}" if edge else f"{'':20}{numbers}   {text}"


def path_text(start, end, slack):
    bound = "ctl_port" in end
    lines = [f"Startpoint: {instance(start)}", f"Endpoint: {instance(end)}",
             f"Path Group: {'path delay' if bound else 'core_clk'}", "Path Type: max", "",
             "Fanout       Cap      Slew     Delay      Time   Description",
             "-" * 85]

    # launch
    time = 0.0
    lines += [line(0.0, 0.0, "clock core_clk (rise edge)", None), line(0.0, 0.0, "clock source latency", None)]
    time += 0.0200
    lines.append(line(0.0200, time, "core_clk (in)"))
    if "/" in start:
        time += 0.2600
        clock_pin = "clk" if "u_ram" in start else "CLK"
        lines.append(line(0.2600, time, f"{instance(start)}/{clock_pin} ({master(start)})"))
        time += 0.3296 if "u_ram" in start else 0.0700
        lines.append(line(0.3296 if "u_ram" in start else 0.0700, time, f"{start} ({master(start)})", "v"))
    else:
        time += 0.3400
        lines.append(line(0.3400, time, "input external delay", "v"))
        time += 0.0010
        lines.append(line(0.0010, time, f"{start} (in)", "v"))
    time += 0.0300
    lines.append(line(0.0300, time, "_10001_/Y (AO21x1_ASAP7_75t_SL)", "v"))
    time += 0.0250
    lines.append(line(0.0250, time, "hold101/Y (BUFx2_ASAP7_75t_L)", "v"))
    time += 0.0010
    lines.append(line(0.0010, time, f"{end} ({'out' if '/' not in end else master(end)})", "v"))
    arrival = time
    lines += [line(None, arrival, "data arrival time", None), ""]

    # capture
    if bound:
        required = 0.8330
        lines.append(line(0.8330, required, "max_delay", None))
        check = required - arrival - slack / 1000.0
        lines.append(line(-check, required - check, "library setup time", None))
    else:
        required = 0.8330
        lines += [line(0.8330, required, "clock core_clk (rise edge)", None),
                  line(0.0, required, "clock source latency", None)]
        required += 0.0200
        lines.append(line(0.0200, required, "core_clk (in)"))
        required += 0.2500
        clock_pin = "clk" if "u_ram" in end else "CLK"
        reference = f"{instance(end)}/{clock_pin} ({master(end)})" if "/" in end else f"u_resolve.result_tag[0]$_DFF_P_/CLK ({REGISTER})"
        lines.append(line(0.2500, required, reference))
        required -= 0.0250
        lines.append(line(-0.0250, required, "clock uncertainty", None))
        required += 0.0100
        lines.append(line(0.0100, required, "clock reconvergence pessimism", None))
        check = required - arrival - slack / 1000.0
        lines.append(line(-check, required - check, "output external delay" if "/" not in end else "library setup time", None))
    required -= check
    lines += [line(None, required, "data required time", None), "-" * 85,
              line(None, required, "data required time", None), line(None, -arrival, "data arrival time", None),
              "-" * 85, line(None, required - arrival, "slack (MET)", None), "", ""]
    return "\n".join(lines)


def write_folder(folder, paths=PATHS):
    folder.mkdir(parents=True, exist_ok=True)
    facts = [f"slack\tmax\tsetup\t{0 if '/' in end else 1}\t{slack / 1000.0:.6f}\t{end}\t{start}" for start, end, slack in paths]
    sinks = {instance(pin) for start, end, _ in paths for pin in (start, end) if "/" in pin and "u_ram" not in pin}
    facts += [f"sink\t{'ctl_clk' if 'ctl_port' in name else 'core_clk'}\t{name}/CLK\t0.28" for name in sorted(sinks)]
    (folder / "sta.tsv").write_text("\n".join(facts) + "\n")
    (folder / "effective.sdc").write_text(
        "set_input_delay 0.340000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {key_valid}]\n"
        "set_output_delay 0.420000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {result_valid}]\n"
        "set_max_delay -ignore_clock_latency\\\n    -from [list [get_ports {rst_n}]] 0.833000\n"
        "set_timing_derate -early 0.950000\nset_timing_derate -late 1.050000\n"
        "set_timing_derate -cell_delay -late 1.512000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]\n")
    (folder / "setup.rpt").write_text("\n".join(path_text(*entry) for entry in paths))
    return folder


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True)


def test_complete_folder_passes():
    with tempfile.TemporaryDirectory() as work:
        result = run(write_folder(Path(work) / "SS"))
        assert result.returncode == 0, result.stderr
        assert "read cycle: worst +25.8 ps" in result.stdout
        assert "hold cells in series 1, 25.0 ps" in result.stdout


def test_truncated_report_fails():
    with tempfile.TemporaryDirectory() as work:
        folder = write_folder(Path(work) / "SS")
        report = folder / "setup.rpt"
        lines = report.read_text().splitlines()
        cut = max(at for at, text in enumerate(lines) if "data required time" in text) - 2
        report.write_text("\n".join(lines[:cut]) + "\n")
        result = run(folder)
        assert result.returncode == 1
        assert "ends without its slack" in result.stderr, result.stderr


def test_missing_report_fails():
    with tempfile.TemporaryDirectory() as work:
        folder = write_folder(Path(work) / "SS")
        (folder / "setup.rpt").unlink()
        result = run(folder)
        assert result.returncode == 1
        assert "no setup.rpt" in result.stderr, result.stderr


def test_empty_class_fails():
    with tempfile.TemporaryDirectory() as work:
        folder = write_folder(Path(work) / "SS", [entry for entry in PATHS if "match_hit" not in entry[1]])
        result = run(folder)
        assert result.returncode == 1
        assert "class rule match" in result.stderr, result.stderr


def main():
    failures = 0
    for test in (test_complete_folder_passes, test_truncated_report_fails, test_missing_report_fails, test_empty_class_fails):
        try:
            test()
            print(f"pass  {test.__name__}")
        except AssertionError as error:
            print(f"FAIL  {test.__name__}: {error}")
            failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
