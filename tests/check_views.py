#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views read back against the routed database
# ============================================================================

import os
import re
import runpy
import subprocess
import sys
from pathlib import Path

RUN_DIR = Path(os.environ["RUN_DIR"]).resolve()
NAME = os.environ.get("VIEWS_NAME", "tsa")
TOP = "tsa"
VIEWS = RUN_DIR / "views"
WORK = RUN_DIR / "checks" / os.environ.get("CHECK_LABEL", "views")
PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
SRAM = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"

CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", f"{SRAM_MASTER}_slow_1p08V_125C.lib"),
    "typ":  ("sg13g2_stdcell_typ_1p20V_25C.lib",   f"{SRAM_MASTER}_typ_1p20V_25C.lib"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", f"{SRAM_MASTER}_fast_1p32V_m55C.lib"),
}

# Tolerances are in ns, model less block. Input checks can differ only by
# the Liberty's five decimals and by rise against fall, because they are the
# path figures that write_timing_model takes.
INPUT_TOLERANCE = 0.005
# The model's clock-to-output reads up to about 50 ps slower at the block's
# 10 fF, because the model drives its output tables with the lumped net
# capacitance where the block's timer reduces the extracted RC net. It must
# not read faster.
OUTPUT_MAX_RANGE = (-0.005, 0.080)
# The earliest output may read late, because the model has one
# clock-to-output table (the latest path) and the chip reads it for hold
# too. The chip keeps this much hold margin at the block's outputs.
OUTPUT_MIN_LIMIT = 0.150

# Expected arcs in functional mode, as (timing type, related clock)
SETUP_HOLD_CORE = {("setup_rising", "clk_core"), ("hold_rising", "clk_core")}
SETUP_HOLD_DDC = {("setup_rising", "clk_ddc"), ("hold_rising", "clk_ddc")}
CLOCK_TREE = {("min_clock_tree_path", ""), ("max_clock_tree_path", "")}
EXPECTED_ARCS = [
    (r"clk_core|clk_ddc",            CLOCK_TREE),
    (r"s_axis_tdata\[\d+\]|s_axis_tuser|s_axis_tvalid", SETUP_HOLD_DDC),
    (r"m_axis_tready",               SETUP_HOLD_CORE),
    (r"s_axis_tready",               {("rising_edge", "clk_ddc")}),
    (r"m_axis_tdata\[\d+\]|m_axis_tvalid", {("rising_edge", "clk_core")}),
    # The resets are timed by set_max_delay with no hold relation, which the
    # model states as a setup arc alone. rst_core_n also clears the sample
    # side through that side's reset synchronizer.
    (r"rst_core_n",                  {("setup_rising", "clk_core"), ("setup_rising", "clk_ddc")}),
    (r"rst_ddc_n",                   {("setup_rising", "clk_ddc")}),
    (r"scan_in\[[0-7]\]",            SETUP_HOLD_CORE),
    (r"scan_in\[8\]",                SETUP_HOLD_DDC),
    # Held by case analysis in functional mode, and scan_out is gated low by
    # test_mode, so none of them has an arc.
    (r"scan_out\[\d+\]|scan_en|test_mode", set()),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

passed = 0
failed = 0


def verdict(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'}  {name:<26} {detail}", flush=True)


def note(text):
    print(f"NOTE  {text}", flush=True)


def listed(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def netlist_ports(path):
    text = path.read_text()
    header = text[: text.index(");")]
    module = re.search(r"module\s+(\S+)\s*\(", header).group(1)
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text, re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return module, ports


def lef_macro(path):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    origin = re.search(r"ORIGIN\s+([-\d.]+)\s+([-\d.]+)", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_body = pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, *[round(float(value), 3) for value in found.groups()]))
        pins[pin.group(1).replace("\\", "")] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    return {
        "name": macro.group(1),
        "size": tuple(float(value) for value in size.groups()) if size else None,
        "origin": tuple(float(value) for value in origin.groups()) if origin else (0.0, 0.0),
        "pins": pins,
    }


def liberty_groups(text):
    """Nested Liberty groups as (kind, name, attributes, children)."""
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*(\{|;)|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*);?', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(3) == "{":
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(3) == ";":
            stack[-1][2][token.group(1)] = token.group(2).strip()
        elif token.group(0) == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
        else:
            stack[-1][2][token.group(4)] = token.group(5).strip().strip('"')
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def liberty_cell(path):
    root = liberty_groups(path.read_text())
    library = root[3][0]
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells")
    cell = cells[0]
    pins = {}

    def add(group):
        arcs = {(timing[2].get("timing_type", "combinational"), timing[2].get("related_pin", ""))
                for timing in group[3] if timing[0] == "timing"}
        pins[group[1]] = {
            "direction": group[2].get("direction"),
            "clock": group[2].get("clock") == "true",
            "arcs": arcs,
        }

    for group in cell[3]:
        if group[0] == "pin":
            add(group)
        elif group[0] == "bus":
            for member in group[3]:
                if member[0] == "pin":
                    add(member)
    return cell[1], pins


def read_figures(path):
    figures = {"timing": {}, "bterms": {}, "die": None, "liberty": None}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "die":
            figures["die"] = tuple(float(value) for value in fields[1:])
        elif fields[0] == "bterm":
            name, kind, layer = fields[1:4]
            shape = (layer, *[round(float(value), 3) for value in fields[4:]])
            figures["bterms"].setdefault(name, {"kind": kind, "shapes": []})["shapes"].append(shape)
        elif fields[0] == "timing":
            label, direction, port, kind, clock, value = fields[1:]
            figures["timing"][(label, port, kind, clock)] = float(value)
        elif fields[0] == "liberty":
            figures["liberty"] = int(fields[1])
    return figures


def openroad_part(tool, corner, part, liberty, wrapper):
    output = WORK / f"{part}_{corner}.txt"
    log = WORK / f"{part}_{corner}.log"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, RUN_DIR=str(RUN_DIR), VIEWS_NAME=NAME, CORNER=corner,
                       CHECK_PART=part, CHECK_LIBERTY=str(liberty), CHECK_FIGURES=str(output),
                       CHECK_WRAPPER=str(wrapper), CHECK_TOP=TOP,
                       CHECK_CELL_LIBRARIES=" ".join(str(library) for library in
                                                     (PLATFORM / CORNERS[corner][0], SRAM / CORNERS[corner][1])))
    command = [tool, "-no_init", "-exit"] + (["-threads", "4"] if tool == "openroad" else []) + ["tests/check_views.tcl"]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not output.exists():
        tail = log.read_text().splitlines()[-3:]
        raise RuntimeError(f"{part} {corner} stopped ({result.returncode}): {' / '.join(tail)}")
    return read_figures(output)


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

WORK.mkdir(parents=True, exist_ok=True)
files = {
    "lef": VIEWS / f"{NAME}.lef",
    "netlist": VIEWS / f"{NAME}.v",
    "gds": VIEWS / f"{NAME}.gds",
    **{f"lib_{corner}": VIEWS / f"{NAME}_{corner}.lib" for corner in CORNERS},
    **{f"spef_{corner}": VIEWS / f"{NAME}_{corner}.spef" for corner in CORNERS},
    "sdc_func": VIEWS / f"{NAME}_func.sdc",
    "sdc_shift": VIEWS / f"{NAME}_shift.sdc",
}
if os.environ.get("VIEWS_CASE"):
    print(f"case {os.environ['VIEWS_CASE']}")
    files.update(runpy.run_path(os.environ["VIEWS_CASE"])["make_case"](dict(files), WORK))

missing = [label for label, path in files.items() if not path.is_file() or path.stat().st_size == 0]
verdict("files", not missing, f"missing or empty: {listed(missing)}" if missing else f"{len(files)} views in {VIEWS}")

# Capacitance unit of each SPEF, scaled by corner
spef_units = {}
for corner in CORNERS:
    path = files[f"spef_{corner}"]
    if path.is_file():
        with open(path) as handle:
            head = handle.read(4000)
        found = re.search(r"^\*C_UNIT\s+(\S+)\s+PF", head, re.M)
        spef_units[corner] = found.group(1) if found else None
expected_units = {"slow": "1.12", "typ": "1", "fast": "0.88"}
verdict("spef_scale", spef_units == expected_units,
        " ".join(f"{corner} {unit}" for corner, unit in spef_units.items()))

module, ports = netlist_ports(files["netlist"])
verdict("netlist", module == TOP and len(ports) > 0, f"module {module}, {len(ports)} port bits")

# ----------------------------------------------------------------------------
# Block figures, one corner a session
# ----------------------------------------------------------------------------

# Wrapper with the block's ports, for the model's session
wrapper = WORK / "wrapper.v"
buses = {}
for port, direction in ports.items():
    base = port.split("[")[0]
    buses.setdefault(base, direction)
declarations = []
for base, direction in buses.items():
    bits = [int(port[len(base) + 1:-1]) for port in ports if port.startswith(base + "[")]
    width = f"[{max(bits)}:{min(bits)}] " if bits else ""
    declarations.append(f"  {direction} {width}{base};")
wrapper.write_text(
    f"module {TOP}_chip ({', '.join(buses)});\n" + "\n".join(declarations) + "\n"
    + f"  {TOP} u_block ({', '.join(f'.{base}({base})' for base in buses)});\nendmodule\n")

block = {}
model = {}
for corner in CORNERS:
    try:
        block[corner] = openroad_part("openroad", corner, "block", files[f"lib_{corner}"], wrapper)
        model[corner] = openroad_part("sta", corner, "model", files[f"lib_{corner}"], wrapper)
    except RuntimeError as error:
        verdict(f"timing_{corner}", False, str(error))

# ----------------------------------------------------------------------------
# LEF against the database
# ----------------------------------------------------------------------------

lef = lef_macro(files["lef"])
figures = block.get("slow") or next(iter(block.values()), None)
if figures is None:
    verdict("database", False, "no database figures")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1)

# Outline
x0, y0, x1, y1 = figures["die"]
width, height = round(x1 - x0, 3), round(y1 - y0, 3)
size_ok = lef["size"] is not None and abs(lef["size"][0] - width) < 0.001 and abs(lef["size"][1] - height) < 0.001
verdict("lef_size", lef["name"] == TOP and size_ok and lef["origin"] == (0.0, 0.0),
        f"macro {lef['name']} {lef['size']} against die {width} x {height} um")


def edge(shape):
    layer, left, bottom, right, top = shape
    sides = [side for side, touches in (("west", left <= x0), ("east", right >= x1),
                                         ("south", bottom <= y0), ("north", top >= y1)) if touches]
    return sides[0] if len(sides) == 1 else "none"


# Signal pins by layer and edge
wrong = []
for port, direction in ports.items():
    pin = lef["pins"].get(port)
    bterm = figures["bterms"].get(port)
    if pin is None or bterm is None:
        wrong.append(f"{port} {'has no LEF pin' if pin is None else 'has no BTerm'}")
        continue
    lef_places = {(shape[0], edge(shape)) for shape in pin["shapes"]}
    database_places = {(shape[0], edge(shape)) for shape in bterm["shapes"]}
    if pin["direction"] != direction or lef_places != database_places or "none" in {place[1] for place in lef_places}:
        wrong.append(f"{port} {pin['direction']} {sorted(lef_places)}, database {direction} {sorted(database_places)}")
    elif sorted(pin["shapes"]) != sorted(bterm["shapes"]):
        wrong.append(f"{port} shapes {pin['shapes']} against {bterm['shapes']}")
verdict("lef_pins", not wrong,
        "; ".join(wrong[:3]) + (f" and {len(wrong) - 3} more" if len(wrong) > 3 else "")
        if wrong else f"{len(ports)} ports on the layer and edge of their BTerms")

# Supply pins
extra = set(lef["pins"]) - set(ports) - set(SUPPLIES)
supply_wrong = []
for supply, use in SUPPLIES.items():
    pin = lef["pins"].get(supply)
    bterm = figures["bterms"].get(supply)
    if pin is None or bterm is None or pin["use"] != use:
        supply_wrong.append(supply)
        continue
    if {shape[0] for shape in pin["shapes"]} != {shape[0] for shape in bterm["shapes"]}:
        supply_wrong.append(f"{supply} layers")
verdict("lef_supplies", not supply_wrong and not extra,
        f"wrong: {supply_wrong}, unknown pins: {listed(extra)}" if supply_wrong or extra
        else "VDD and VSS on " + " ".join(sorted({shape[0] for supply in SUPPLIES for shape in lef["pins"][supply]["shapes"]})))

# Same abstract as the base revision
base_lef = os.environ.get("VIEWS_BASE_LEF")
if base_lef:
    base = lef_macro(Path(base_lef))
    differ = [pin for pin in set(base["pins"]) | set(lef["pins"])
              if base["pins"].get(pin) != lef["pins"].get(pin)]
    verdict("lef_base", base["size"] == lef["size"] and base["name"] == lef["name"] and not differ,
            f"size {lef['size']} against {base['size']}, differing pins: {listed(differ)}"
            if differ or base["size"] != lef["size"] else f"pins and size equal {base_lef}")

# ----------------------------------------------------------------------------
# Liberty, one corner at a time
# ----------------------------------------------------------------------------

for corner in CORNERS:
    try:
        cell, pins = liberty_cell(files[f"lib_{corner}"])
    except (OSError, ValueError, IndexError) as error:
        verdict(f"liberty_{corner}", False, f"unreadable: {error}")
        continue

    problems = []
    for port, direction in ports.items():
        pin = pins.get(port)
        if pin is None:
            problems.append(f"{port} missing")
            continue
        if pin["direction"] != direction:
            problems.append(f"{port} {pin['direction']}")
        expected = next((arcs for pattern, arcs in EXPECTED_ARCS if re.fullmatch(pattern, port)), None)
        if expected is None:
            problems.append(f"{port} has no expectation")
        elif pin["arcs"] != expected:
            problems.append(f"{port} arcs {sorted(pin['arcs'])}")
        if port in ("clk_core", "clk_ddc") and not pin["clock"]:
            problems.append(f"{port} not a clock")
    unknown = set(pins) - set(ports) - set(SUPPLIES)
    if unknown:
        problems.append(f"unknown pins {listed(unknown)}")
    loaded = model.get(corner, {}).get("liberty")
    verdict(f"liberty_{corner}", cell == TOP and not problems and loaded == 1,
            "; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else "")
            if problems or cell != TOP or loaded != 1
            else f"cell {cell}, {len(ports)} ports with their directions and arcs, read by OpenSTA")
    if set(SUPPLIES) & set(pins):
        note(f"{corner}: the Liberty lists {' and '.join(sorted(set(SUPPLIES) & set(pins)))} as plain inputs")

    if corner not in block or corner not in model:
        continue
    # Port timing, model against block
    own = block[corner]["timing"]
    view = model[corner]["timing"]
    keys = {key[1:] for key in own if key[0] == "plain"} | {key[1:] for key in view}
    off = []
    largest = {"input": 0.0, "max": 0.0, "min": 0.0}
    for port, kind, clock in sorted(keys):
        mine = own.get(("plain", port, kind, clock))
        theirs = view.get(("plain", port, kind, clock))
        if mine is None or theirs is None:
            off.append(f"{port} {kind} {clock} only in the {'model' if mine is None else 'block'}")
            continue
        difference = theirs - mine
        if kind in ("setup", "hold"):
            ok = abs(difference) <= INPUT_TOLERANCE
            group = "input"
        elif kind == "max":
            ok = OUTPUT_MAX_RANGE[0] <= difference <= OUTPUT_MAX_RANGE[1]
            group = "max"
        else:
            ok = difference <= OUTPUT_MIN_LIMIT
            group = "min"
        if abs(difference) > abs(largest[group]):
            largest[group] = difference
        if not ok:
            off.append(f"{port} {kind} {clock} model {theirs:.3f} block {mine:.3f}")
    verdict(f"timing_{corner}", not off and len(keys) > 0,
            "; ".join(off[:3]) + (f" and {len(off) - 3} more" if len(off) > 3 else "") if off
            else f"{len(keys)} port figures; model less block: checks {largest['input']:+.3f}, "
                 f"clock-to-output {largest['max']:+.3f} latest, {largest['min']:+.3f} earliest ns")

    # Derated block against the model
    derate_gap = {}
    for (label, port, kind, clock), value in own.items():
        if label != "derated" or ("plain", port, kind, clock) not in view:
            continue
        model_value = view[("plain", port, kind, clock)]
        # Positive where the derated block is worse than the model
        gap = value - model_value if kind in ("setup", "hold", "max") else model_value - value
        group = "input" if kind in ("setup", "hold") else kind
        derate_gap[group] = max(derate_gap.get(group, gap), gap)
    if derate_gap:
        note(f"{corner}: with the 5% derates the block is worse than the model by up to "
             f"{derate_gap.get('input', 0):.3f} ns on input checks, {derate_gap.get('max', 0):.3f} ns on the "
             f"latest and {derate_gap.get('min', 0):.3f} ns on the earliest clock-to-output")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
