#!/usr/bin/env python3
# ============================================================================
# liberty.py : early and late Liberty models from boundary timing
# ============================================================================
"""Usage: liberty.py FIGURES CELL_LIBERTY LATE_LIB EARLY_LIB

FIGURES is the file that flow/model.tcl writes for one corner and mode.
The late model carries each output's latest clock-to-output and is read
with read_liberty -max; the early model carries the earliest and is read
with -min. Both carry the same checks, clock tree paths and supply pins.
"""

import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SUPPLY = "VDD"
GROUND = "VSS"


def fail(message):
    sys.exit(f"liberty.py: {message}")


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_figures(path):
    model = {
        "index": {}, "clocks": {}, "ports": {}, "capacitance": {},
        "checks": defaultdict(dict), "delays": defaultdict(dict), "trees": defaultdict(dict),
        "area": None, "arcs": None, "end": False,
    }
    for number_, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number_}"
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "library":
            model["library"], model["corner"], model["mode"] = fields[1:4]
        elif kind == "index":
            model["index"][fields[1]] = [number(value, where) for value in fields[2:]]
        elif kind == "clock":
            model["clocks"][fields[1]] = {"clock": fields[2], "period": number(fields[3], where)}
        elif kind == "port":
            model["ports"][fields[1]] = fields[2]
        elif kind == "check" and len(fields) == 10:
            port, clock, check, clock_transition, data_transition = fields[1:6]
            values = dict(zip(fields[6::2], fields[7::2]))
            key = (port, clock, check)
            for edge in ("rise", "fall"):
                if edge not in values:
                    fail(f"{where}: no {edge} value")
                model["checks"][key][(edge, number(clock_transition, where), number(data_transition, where))] = \
                    None if values[edge] == "none" else number(values[edge], where)
        elif kind == "delay" and len(fields) == 12:
            port, clock, side, clock_transition, load = fields[1:6]
            key = (port, clock, side)
            for offset in (6, 9):
                edge, delay, slew = fields[offset:offset + 3]
                point = (edge, number(clock_transition, where), number(load, where))
                model["delays"][key][point] = None if delay == "none" else (number(delay, where), number(slew, where))
        elif kind == "tree" and len(fields) == 10:
            port, clock, clock_transition = fields[1:4]
            figures = dict(zip(fields[4::3], zip(fields[5::3], fields[6::3])))
            for edge, (early, late) in figures.items():
                model["trees"][port][(edge, number(clock_transition, where))] = (number(early, where), number(late, where))
        elif kind == "capacitance" and len(fields) == 4:
            model["capacitance"][fields[1]] = (fields[2], number(fields[3], where))
        elif kind == "area":
            model["area"] = number(fields[1], where)
        elif kind == "arcs":
            model["arcs"] = int(fields[1])
        elif kind == "end":
            model["end"] = True
        else:
            fail(f"{where}: unparsed line: {line!r}")
    if not model["end"]:
        fail(f"{path}: no end line, so the session did not finish")
    for name in ("clock", "data", "load"):
        if name not in model["index"]:
            fail(f"{path}: no {name} index")
    if model["arcs"] != len(model["checks"]) + len(model["delays"]):
        fail(f"{path}: {model['arcs']} arcs found, {len(model['checks']) + len(model['delays'])} with figures")
    return model


def conditions(cell_liberty):
    text = Path(cell_liberty).read_text()[:20000]
    found = {}
    for name in ("nom_voltage", "nom_temperature", "nom_process"):
        match = re.search(rf"\b{name}\s*:\s*([-\d.eE+]+)", text)
        if not match:
            fail(f"{cell_liberty}: no {name}")
        found[name] = float(match.group(1))
    return found


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# Values are rounded away from the optimistic side: up for checks and late
# figures, down for early ones. The guard covers linear interpolation between
# table points, which read up to 1.5 ps optimistic on concave check curves.
GUARD = 0.003


def rounded(value, upward):
    scaled = (value + GUARD if upward else value - GUARD) * 1e5
    return (math.ceil(scaled - 1e-6) if upward else math.floor(scaled + 1e-6)) / 1e5


def row_text(values):
    return ", ".join(f"{value:.5f}" for value in values)


def table(kind, template, rows, index_1, index_2=None, indent=8):
    pad = " " * indent
    lines = [f"{pad}{kind} ({template}) {{",
             f'{pad}  index_1 ("{row_text(index_1)}");']
    if index_2 is not None:
        lines.append(f'{pad}  index_2 ("{row_text(index_2)}");')
    body = ", \\\n".join(f'{pad}    "{row_text(row)}"' for row in rows)
    lines += [f"{pad}  values ( \\", body + " );", f"{pad}}}"]
    return lines


def grid(points, edge, first, second, pick, where):
    rows = []
    missing = 0
    for a in first:
        row = []
        for b in second:
            value = points.get((edge, a, b), "absent")
            if value == "absent":
                fail(f"{where}: no figure at {edge} {a} {b}")
            if value is None:
                missing += 1
                row.append(None)
            else:
                row.append(pick(value))
        rows.append(row)
    if missing == 0:
        return rows
    if missing == len(first) * len(second):
        return None
    fail(f"{where}: {edge} has figures at some table points only")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def pin_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), -int(match.group(2))) if match else (name, 0)


def pin_lines(model, pin, side):
    direction, capacitance = model["capacitance"][pin]
    # The output tables count the block's own net, so its capacitance is
    # not added to the chip's load again.
    if direction == "output":
        capacitance = 0.0
    index = model["index"]
    lines = [f'    pin ("{pin}") {{',
             f"      direction : {direction};"]
    if pin in model["clocks"]:
        lines.append("      clock : true;")
    lines += [f"      capacitance : {capacitance:.5f};",
              f'      related_power_pin : "{SUPPLY}";',
              f'      related_ground_pin : "{GROUND}";']

    if pin in model["clocks"]:
        tree = model["trees"].get(pin)
        if not tree:
            fail(f"clock {pin} has no clock tree figures")
        for position, timing_type in ((0, "min_clock_tree_path"), (1, "max_clock_tree_path")):
            upward = position == 1
            lines += ["      timing () {",
                      f"        timing_type : {timing_type};",
                      "        timing_sense : positive_unate;"]
            for edge in ("rise", "fall"):
                values = [rounded(tree[(edge, transition)][position], upward) for transition in index["clock"]]
                lines += table(f"cell_{edge}", "tree_template", [values], index["clock"])
            lines.append("      }")

    for (port, clock, check), points in sorted(model["checks"].items()):
        if port != pin:
            continue
        clock_pin = next(name for name, entry in model["clocks"].items() if entry["clock"] == clock)
        tables = []
        for edge in ("rise", "fall"):
            rows = grid(points, edge, index["clock"], index["data"], lambda value: rounded(value, True),
                        f"{port} {check} {clock}")
            if rows is not None:
                tables += table(f"{edge}_constraint", "check_template", rows, index["clock"], index["data"])
        if not tables:
            continue
        lines += ["      timing () {",
                  f'        related_pin : "{clock_pin}";',
                  f"        timing_type : {check}_rising;"] + tables + ["      }"]

    for (port, clock, delay_side), points in sorted(model["delays"].items()):
        if port != pin or delay_side != side:
            continue
        clock_pin = next(name for name, entry in model["clocks"].items() if entry["clock"] == clock)
        upward = side == "late"
        tables = []
        for edge in ("rise", "fall"):
            where = f"{port} {side} {clock}"
            delays = grid(points, edge, index["clock"], index["load"], lambda value: rounded(value[0], upward), where)
            slews = grid(points, edge, index["clock"], index["load"], lambda value: rounded(value[1], upward), where)
            if delays is None:
                continue
            tables += table(f"cell_{edge}", "delay_template", delays, index["clock"], index["load"])
            tables += table(f"{edge}_transition", "delay_template", slews, index["clock"], index["load"])
        if not tables:
            fail(f"{port}: {side} arc without figures")
        lines += ["      timing () {",
                  f'        related_pin : "{clock_pin}";',
                  "        timing_type : rising_edge;",
                  "        timing_sense : non_unate;"] + tables + ["      }"]
    lines.append("    }")
    return lines


def library(model, corner, side, name):
    index = model["index"]
    voltage = corner["nom_voltage"]
    lines = [
        f"library ({name}) {{",
        f'  comment : "Waikato-TSA {model["mode"]} mode, {model["corner"]} corner, {side} arcs; '
        f'written by flow/liberty.py from the block\'s derated timing";',
        "  delay_model : table_lookup;",
        '  time_unit : "1ns";',
        '  voltage_unit : "1V";',
        '  current_unit : "1uA";',
        "  capacitive_load_unit (1, pf);",
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1pW";',
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 20;",
        "  slew_lower_threshold_pct_fall : 20;",
        "  slew_upper_threshold_pct_rise : 80;",
        "  slew_upper_threshold_pct_fall : 80;",
        "  slew_derate_from_library : 1.0;",
        f"  nom_process : {corner['nom_process']};",
        f"  nom_temperature : {corner['nom_temperature']};",
        f"  nom_voltage : {voltage};",
        f"  voltage_map ({SUPPLY}, {voltage});",
        f"  voltage_map ({GROUND}, 0.0);",
        "  lu_table_template (check_template) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1 ("{row_text(index["clock"])}");',
        f'    index_2 ("{row_text(index["data"])}");',
        "  }",
        "  lu_table_template (delay_template) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1 ("{row_text(index["clock"])}");',
        f'    index_2 ("{row_text(index["load"])}");',
        "  }",
        "  lu_table_template (tree_template) {",
        "    variable_1 : input_net_transition;",
        f'    index_1 ("{row_text(index["clock"])}");',
        "  }",
    ]

    buses = defaultdict(list)
    singles = []
    for pin in model["capacitance"]:
        if re.search(r"\[\d+\]$", pin):
            buses[pin_key(pin)[0]].append(pin)
        else:
            singles.append(pin)
    for base, pins in sorted(buses.items()):
        bits = sorted(int(re.search(r"\[(\d+)\]$", pin).group(1)) for pin in pins)
        if bits != list(range(len(bits))):
            fail(f"bus {base} has bits {bits}")
        lines += [f"  type ({base}) {{",
                  "    base_type : array;",
                  "    data_type : bit;",
                  f"    bit_width : {len(bits)};",
                  f"    bit_from : {bits[-1]};",
                  "    bit_to : 0;",
                  "  }"]

    lines += [f"  cell (tsa) {{",
              f"    area : {model['area']:.3f};",
              "    is_macro_cell : true;",
              "    dont_touch : true;",
              "    dont_use : true;",
              f"    pg_pin ({SUPPLY}) {{",
              f"      voltage_name : {SUPPLY};",
              "      pg_type : primary_power;",
              "    }",
              f"    pg_pin ({GROUND}) {{",
              f"      voltage_name : {GROUND};",
              "      pg_type : primary_ground;",
              "    }"]
    for pin in sorted(singles):
        lines += pin_lines(model, pin, side)
    for base, pins in sorted(buses.items()):
        direction = model["capacitance"][pins[0]][0]
        lines += [f"    bus ({base}) {{",
                  f"      bus_type : {base};",
                  f"      direction : {direction};"]
        for pin in sorted(pins, key=pin_key):
            lines += ["  " + line for line in pin_lines(model, pin, side)]
        lines.append("    }")
    lines += ["  }", "}"]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 5:
        fail(__doc__)
    figures, cell_liberty, late_path, early_path = sys.argv[1:]
    model = read_figures(figures)
    for pin in model["capacitance"]:
        if pin in (SUPPLY, GROUND):
            continue
        if pin not in model["ports"] and pin not in model["clocks"]:
            fail(f"{pin} has a capacitance but is no port of the session")
    for port in list(model["ports"]) + list(model["clocks"]):
        if port not in model["capacitance"]:
            fail(f"{port} has no capacitance")
    model["capacitance"] = {pin: value for pin, value in model["capacitance"].items()
                            if pin not in (SUPPLY, GROUND)}
    corner = conditions(cell_liberty)
    name = model["library"]
    Path(late_path).write_text(library(model, corner, "late", name))
    Path(early_path).write_text(library(model, corner, "early", f"{name}_early"))
    print(f"wrote {late_path} and {early_path}: {len(model['checks'])} checks, "
          f"{len(model['delays']) // 2} outputs with early and late arcs")


main()
