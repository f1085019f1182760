#!/usr/bin/env python3
# ============================================================================
# record_figures.py : a level's figures from its sign-off run, as RST tables
# ============================================================================
# Usage: record_figures.py SIGNOFF_FOLDER [BASE_POWER_MW]
# Reads the command's report.json and each mode and corner's sta.tsv, and
# prints setup and hold slack at each corner and mode, the worst slack of
# the stream ports, clock latency and skew, power, utilization and cells.
# A missing file, figure or port row stops with an error.

import json
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

# Port groups: (label, check kind, min or max, column holding the port,
# port name prefix)
PORTS = (
    ("s_axis_* inputs, setup", "setup", "max", "start", "s_axis_"),
    ("s_axis_* inputs, hold", "hold", "min", "start", "s_axis_"),
    ("s_axis_tready, setup", "output setup", "max", "end", "s_axis_tready"),
    ("s_axis_tready, hold", "output hold", "min", "end", "s_axis_tready"),
    ("m_axis_tready, setup", "setup", "max", "start", "m_axis_tready"),
    ("m_axis_tready, hold", "hold", "min", "start", "m_axis_tready"),
    ("m_axis_* outputs, setup", "output setup", "max", "end", "m_axis_"),
    ("m_axis_* outputs, hold", "output hold", "min", "end", "m_axis_"),
)


def fail(message):
    sys.exit(f"record_figures: {message}")


def figure(figures, name):
    if name not in figures:
        fail(f"no figure {name} in the report")
    return figures[name]


def port_slacks(path):
    """Worst slack of each port group in one sta.tsv."""
    if not path.is_file():
        fail(f"no {path}")
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            fail(f"{path}: unparsed slack line {line!r}")
        _, bound, kind, _, slack, end, start = fields[:7]
        for label, want_kind, want_bound, column, prefix in PORTS:
            port = start if column == "start" else end
            if kind == want_kind and bound == want_bound and port.startswith(prefix):
                value = float(slack)
                if label not in worst or value < worst[label][0]:
                    worst[label] = (value, port)
    missing = [label for label, *_ in PORTS if label not in worst]
    if missing:
        fail(f"{path}: no slack row for {', '.join(missing)}")
    return worst


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: record_figures.py SIGNOFF_FOLDER [BASE_POWER_MW]")
    folder = Path(sys.argv[1])
    report = folder / "report.json"
    if not report.is_file():
        fail(f"no {report}")
    data = json.loads(report.read_text())
    figures = data.get("figures")
    if not isinstance(figures, dict):
        fail(f"{report} has no figures")
    print(f"Level {data.get('name')}, verdict {data.get('verdict')}, from {folder}.")
    print()

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            rows.append([mode, corner,
                         f"{figure(figures, f'setup_slack_{mode}_{corner}_ns'):+.3f}",
                         f"{figure(figures, f'hold_slack_{mode}_{corner}_ns'):+.3f}",
                         f"{figure(figures, f'clock_arrival_clk_core_{mode}_{corner}_ns'):.3f}",
                         f"{figure(figures, f'clock_arrival_clk_ddc_{mode}_{corner}_ns'):.3f}"])
    print(table(["Mode", "Corner", "Setup (ns)", "Hold (ns)", "clk_core arrival (ns)", "clk_ddc arrival (ns)"], rows))
    print()

    slacks = {(mode, corner): port_slacks(folder / "timing" / mode / corner / "sta.tsv")
              for mode in MODES for corner in CORNERS}
    rows = []
    for label, *_ in PORTS:
        row = [label]
        for corner in CORNERS:
            value, port = slacks[("func", corner)][label]
            row.append(f"{value:+.3f} ({port})")
        rows.append(row)
    print(table(["Port, func mode", "slow (ns)", "typ (ns)", "fast (ns)"], rows))
    print()

    power = figure(figures, "power_mw")
    rows = [
        ["Clock latency, clk_core, slow (ns)", f"{figure(figures, 'clock_latency_ns'):.3f}"],
        ["Clock skew (ns)", f"{figure(figures, 'clock_skew_ns'):.3f}"],
        ["Port skew (ns)", f"{figure(figures, 'port_skew_ns'):.3f}"],
        ["Clock slew (ps)", f"{figure(figures, 'clock_slew_ps'):.1f}"],
        ["Power at the workload (mW)", f"{power:.1f}"],
        ["Clock power (mW)", f"{figure(figures, 'clock_power_mw'):.1f}"],
        ["Static IR drop (%)", f"{figure(figures, 'ir_drop_pct'):.2f}"],
        ["Placed cells", f"{figure(figures, 'placed_cells'):,}"],
        ["Logic cells (synthesis)", f"{figure(figures, 'logic_cells'):,}"],
        ["Registers", f"{figure(figures, 'registers'):,}"],
        ["Utilization of the core, all cells (%)", f"{figure(figures, 'utilisation_pct'):.2f}"],
        ["Wire length (um)", f"{figure(figures, 'wire_length_um'):,.0f}"],
        ["DRC markers", f"{figure(figures, 'drc_violations'):.0f}"],
    ]
    if len(sys.argv) == 3:
        base = float(sys.argv[2])
        rows.insert(5, ["Power against the base (%)", f"{100.0 * (power / base - 1.0):+.1f} (base {base:.1f} mW)"])
    print(table(["Figure", "Value"], rows))


main()
