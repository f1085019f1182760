#!/usr/bin/env python3
# ============================================================================
# group_endpoints.py : failing endpoints by unit, cause and missing slack
# ============================================================================
# Usage: group_endpoints.py FAILING_TSV [FAILING_TSV ...]
# Each file is a failing.tsv written by fast/read_timing.tcl.

import csv
import sys
from collections import defaultdict

# A path is wire-bound from this share of net delay in its data path. The
# driving cells' delays carry the wire load, so the share counts only the
# RC delay along the nets.
WIRE_SHARE = 0.20


def data_delay(row):
    return row["launch_delay"] + row["cell_delay"] + row["wire_delay"]


# Cause rules, tried in this order
def cause(row):
    # A max delay bound or two clocks: the sample FIFO's crossings and the
    # reset inputs.
    if row["path_delay"] or row["launch_clock"] != row["capture_clock"]:
        return "crossing"
    if row["start_kind"] == "sram":
        return "sram read"
    # The port path would pass if both ends saw the same clock latency, so
    # the latency difference eats the budget.
    if "port" in (row["start_kind"], row["end_kind"]):
        if row["launch_latency"] - row["capture_latency"] >= -row["slack"]:
            return "port latency"
    if row["wire_delay"] >= WIRE_SHARE * data_delay(row):
        return "wire"
    return "logic depth"


def block(row):
    parts = row["endpoint"].split("/")
    return "/".join(parts[:2]) if len(parts) > 3 else row["unit"]


def read(path):
    numbers = ("slack", "launch_latency", "capture_latency", "launch_delay",
               "cell_delay", "wire_delay", "slowest_stage", "arrival", "required")
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            for key in numbers:
                row[key] = float(row[key])
            row["depth"] = int(row["depth"])
            row["path_delay"] = row["path_delay"] == "1"
            row["cause"] = cause(row)
            rows.append(row)
    return rows


def table(title, header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    print(title)
    for line in [header, *lines]:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    print()


def report(path):
    rows = read(path)
    print(f"== {path}: {len(rows)} failing endpoints, "
          f"WNS {min((row['slack'] for row in rows), default=0):.3f} ns, "
          f"TNS {sum(row['slack'] for row in rows):.3f} ns\n")
    if not rows:
        return

    # Unit and cause
    groups = defaultdict(list)
    for row in rows:
        groups[(row["unit"], row["cause"])].append(row)
    order = sorted(groups, key=lambda key: min(row["slack"] for row in groups[key]))
    table("Endpoints by unit and cause",
          ("unit", "cause", "endpoints", "worst (ns)", "total (ns)", "depth", "wire share, max"),
          [(unit, reason, len(members), f"{min(row['slack'] for row in members):.3f}",
            f"{sum(row['slack'] for row in members):.3f}",
            f"{min(row['depth'] for row in members)}-{max(row['depth'] for row in members)}",
            f"{max(row['wire_delay'] / data_delay(row) for row in members):.1%}")
           for unit, reason in order for members in [groups[(unit, reason)]]])

    # Block within each unit
    blocks = defaultdict(list)
    for row in rows:
        blocks[(block(row), row["cause"])].append(row)
    block_order = sorted(blocks, key=lambda key: min(row["slack"] for row in blocks[key]))
    table("Endpoints by block and cause",
          ("block", "cause", "endpoints", "worst (ns)", "startpoints"),
          [(name, reason, len(members), f"{min(row['slack'] for row in members):.3f}",
            len({row["startpoint"] for row in members}))
           for name, reason in block_order for members in [blocks[(name, reason)]]])

    # Missing slack in 0.1 ns bins, counted in picoseconds to keep the edges exact
    units = sorted({row["unit"] for row in rows})
    bins = defaultdict(lambda: defaultdict(int))
    for row in rows:
        bins[round(-row["slack"] * 1000) // 100][row["unit"]] += 1
    table("Missing slack",
          ("missing (ns)", "endpoints", *units),
          [(f"{index / 10:.1f} to {(index + 1) / 10:.1f}", sum(bins[index].values()),
            *(bins[index][unit] for unit in units))
           for index in range(max(bins) + 1)])

    # Worst path of each group
    print("Worst path of each block and cause")
    for key in block_order:
        worst = min(blocks[key], key=lambda row: row["slack"])
        print(f"  {key[0]}, {key[1]}: {worst['slack']:.3f} ns")
        print(f"    from {worst['startpoint']}")
        print(f"    to   {worst['endpoint']}")
        print(f"    {worst['depth']} cells, launch {worst['launch_delay']:.3f} ns, "
              f"cells {worst['cell_delay']:.3f} ns (slowest {worst['slowest_stage']:.3f}), "
              f"wires {worst['wire_delay']:.3f} ns")
        print(f"    clock latency launch {worst['launch_latency']:.3f} ns, "
              f"capture {worst['capture_latency']:.3f} ns")
    print()


if len(sys.argv) < 2:
    sys.exit("usage: group_endpoints.py FAILING_TSV [FAILING_TSV ...]")
for name in sys.argv[1:]:
    report(name)
