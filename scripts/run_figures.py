#!/usr/bin/env python3
"""Sets the main figures of sign-off runs side by side, from each run's report.json, as a
reStructuredText table for the run records."""

import argparse
import json
import sys
from pathlib import Path

# figure, label, scale, digits
FIGURES = [
    ("period_core_clk_ns", "core_clk period (ps)", 1000, 0),
    ("setup_slack_func_SS_ns", "setup, func, SS (ps)", 1000, 1),
    ("hold_slack_func_FF_ns", "hold, func, FF (ps)", 1000, 1),
    ("setup_slack_shift_SS_ns", "setup, shift, SS (ps)", 1000, 1),
    ("hold_slack_shift_FF_ns", "hold, shift, FF (ps)", 1000, 1),
    ("bench_mlookups_per_s", "lookups (M/s)", 1, 1),
    ("synth_cells", "synthesized cells", 1, 0),
    ("placed_cells", "placed cells", 1, 0),
    ("cell_area_um2", "cell area (um2)", 1, 1),
    ("utilisation_pct", "utilization (%)", 1, 1),
    ("wire_length_um", "wire length (um)", 1, 0),
    ("vias", "vias", 1, 0),
    ("clock_latency_ns", "core_clk insertion, SS (ps)", 1000, 0),
    ("clock_skew_ns", "core_clk skew, SS (ps)", 1000, 1),
    ("port_skew_ns", "port registers from the mean arrival (ps)", 1000, 1),
    ("power_mw", "power, TT workload (mW)", 1, 2),
    ("macro_power_mw", "macros (mW)", 1, 2),
    ("clock_power_mw", "clock (mW)", 1, 2),
    ("sequential_power_mw", "sequential (mW)", 1, 2),
    ("combinational_power_mw", "combinational (mW)", 1, 2),
    ("internal_power_mw", "internal (mW)", 1, 2),
    ("switching_power_mw", "switching (mW)", 1, 2),
    ("leakage_power_mw", "leakage (mW)", 1, 3),
    ("ir_drop_pct", "static IR drop, worst rail (%)", 1, 2),
]


def number(value, scale, digits):
    text = f"{value * scale:,.{digits}f}"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER, a sign-off run's output folder")
    arguments = parser.parse_args()

    columns = []
    for item in arguments.runs:
        name, _, folder = item.partition("=")
        report = Path(folder) / "report.json"
        if not name or not folder or not report.is_file():
            sys.exit(f"run_figures: no report.json for '{item}'")
        figures = json.loads(report.read_text())["figures"]
        missing = [figure for figure, *_ in FIGURES if figure not in figures]
        if missing:
            sys.exit(f"run_figures: {report} lacks {', '.join(missing)}")
        columns.append((name, figures))

    width = max(10, 80 // (len(columns) + 1))
    print(".. list-table::")
    print("   :header-rows: 1")
    print(f"   :widths: 40 {' '.join(str(width) for _ in columns)}")
    print()
    print("   * - Figure")
    for name, _ in columns:
        print(f"     - {name}")
    for figure, label, scale, digits in FIGURES:
        print(f"   * - {label}")
        for _, figures in columns:
            print(f"     - {number(figures[figure], scale, digits)}")


if __name__ == "__main__":
    main()
