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
CORNERS = ("slow", "typ", "fast")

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


def read_figures(path):
    figures = {"bterms": {}, "die": None}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "die":
            figures["die"] = tuple(float(value) for value in fields[1:])
        elif fields[0] == "bterm":
            name, kind, layer = fields[1:4]
            shape = (layer, *[round(float(value), 3) for value in fields[4:]])
            figures["bterms"].setdefault(name, {"kind": kind, "shapes": []})["shapes"].append(shape)
    return figures


def database_figures():
    output = WORK / "database.txt"
    log = WORK / "database.log"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, RUN_DIR=str(RUN_DIR), VIEWS_NAME=NAME, CHECK_FIGURES=str(output))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", "tests/check_views.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not output.exists():
        tail = log.read_text().splitlines()[-3:]
        raise RuntimeError(f"database session stopped ({result.returncode}): {' / '.join(tail)}")
    return read_figures(output)


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

WORK.mkdir(parents=True, exist_ok=True)
files = {
    "lef": VIEWS / f"{NAME}.lef",
    "netlist": VIEWS / f"{NAME}.v",
    "gds": VIEWS / f"{NAME}.gds",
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
# LEF against the database
# ----------------------------------------------------------------------------

lef = lef_macro(files["lef"])
try:
    figures = database_figures()
except RuntimeError as error:
    verdict("database", False, str(error))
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

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
