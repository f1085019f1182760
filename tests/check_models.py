#!/usr/bin/env python3
# ============================================================================
# check_models.py : Liberty models read back against the block
# ============================================================================

import os
import re
import runpy
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RUN_DIR = Path(os.environ["RUN_DIR"]).resolve()
NAME = os.environ.get("VIEWS_NAME", "tsa")
STEM = os.environ.get("VIEWS_STEM", "6_final")
VIEWS = RUN_DIR / "views"
WORK = RUN_DIR / "checks" / os.environ.get("CHECK_LABEL", "models")
PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
SRAM = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
FLOP = "sg13g2_dfrbpq_1"
DRIVER = "sg13g2_buf_4"

CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", f"{SRAM_MASTER}_slow_1p08V_125C.lib", 1.08),
    "typ":  ("sg13g2_stdcell_typ_1p20V_25C.lib",   f"{SRAM_MASTER}_typ_1p20V_25C.lib",   1.20),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", f"{SRAM_MASTER}_fast_1p32V_m55C.lib", 1.32),
}
# The level's constraints, named by their stem as for the views
CONSTRAINTS = os.environ.get("VIEWS_CONSTRAINTS", "tsa")
MODES = {
    "func":  {"sources": [f"constraints/{CONSTRAINTS}_func.sdc", f"constraints/{CONSTRAINTS}_func_scan.sdc"],
              "constants": {"scan_en": 0, "test_mode": 0}},
    "shift": {"sources": [f"constraints/{CONSTRAINTS}_shift.sdc"],
              "constants": {"test_mode": 1}, "freed": "scan_en"},
}

# Port slack through the models may be below the block's by this much (ns)
# and never above it by more than the rounding. The models carry a 3 ps
# guard and add the error of linear interpolation between table points.
SLACK_TOLERANCE = 0.020
ROUNDING = 0.0005

# Expected arcs by mode: (timing type, related pin) for each port pattern
SETUP_HOLD_CORE = {("setup_rising", "clk_core"), ("hold_rising", "clk_core")}
SETUP_HOLD_DDC = {("setup_rising", "clk_ddc"), ("hold_rising", "clk_ddc")}
CLOCK_TREE = {("min_clock_tree_path", ""), ("max_clock_tree_path", "")}
EXPECTED_ARCS = {
    "func": [
        (r"clk_core|clk_ddc", CLOCK_TREE),
        (r"s_axis_tdata\[\d+\]|s_axis_tuser|s_axis_tvalid", SETUP_HOLD_DDC),
        (r"m_axis_tready", SETUP_HOLD_CORE),
        (r"s_axis_tready", {("rising_edge", "clk_ddc")}),
        (r"m_axis_tdata\[\d+\]|m_axis_tvalid", {("rising_edge", "clk_core")}),
        # The resets are bounded by set_max_delay with no hold check.
        (r"rst_core_n", {("setup_rising", "clk_core"), ("setup_rising", "clk_ddc")}),
        (r"rst_ddc_n", {("setup_rising", "clk_ddc")}),
        (r"scan_in\[[0-7]\]", SETUP_HOLD_CORE),
        (r"scan_in\[8\]", SETUP_HOLD_DDC),
        (r"scan_out\[\d+\]|scan_en|test_mode", set()),
    ],
    "shift": [
        (r"clk_core|clk_ddc", CLOCK_TREE),
        (r"s_axis_tdata\[\d+\]|s_axis_tuser|s_axis_tvalid|s_axis_tready|m_axis_tdata\[\d+\]|m_axis_tvalid|m_axis_tready", None),
        (r"rst_core_n", {("setup_rising", "clk_core"), ("setup_rising", "clk_ddc")}),
        (r"rst_ddc_n", {("setup_rising", "clk_ddc")}),
        (r"scan_in\[[0-7]\]", SETUP_HOLD_CORE),
        (r"scan_in\[8\]", SETUP_HOLD_DDC),
        (r"scan_out\[[0-7]\]", {("rising_edge", "clk_core")}),
        (r"scan_out\[8\]", {("rising_edge", "clk_ddc")}),
        (r"scan_en", SETUP_HOLD_CORE | SETUP_HOLD_DDC),
        (r"test_mode", set()),
    ],
}

passed = 0
failed = 0


def verdict(name, ok, detail):
    global passed, failed
    passed += bool(ok)
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'}  {name:<26} {detail}", flush=True)


def listed(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

def liberty_groups(text):
    """Nested groups as (kind, name, attributes, children); complex attributes keep every value."""
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*(\{|;)|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*);?', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(3) == "{":
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(3) == ";":
            stack[-1][2].setdefault(token.group(1), []).append(token.group(2).strip())
        elif token.group(0) == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
        else:
            stack[-1][2][token.group(4)] = token.group(5).strip().strip('"')
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def read_model(path):
    root = liberty_groups(path.read_text())
    library = root[3][0]
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells")
    cell = cells[0]
    pins = {}

    def add(group):
        arcs = {}
        for timing in group[3]:
            if timing[0] != "timing":
                continue
            key = (timing[2].get("timing_type", "combinational"), timing[2].get("related_pin", ""))
            tables = {table[0]: numbers(table[2]["values"][0]) for table in timing[3] if "values" in table[2]}
            arcs[key] = tables
        pins[group[1]] = {"attributes": group[2], "arcs": arcs}

    for group in cell[3]:
        if group[0] == "pin":
            add(group)
        elif group[0] == "bus":
            for member in group[3]:
                if member[0] == "pin":
                    add(member)
    pg_pins = {group[1]: group[2] for group in cell[3] if group[0] == "pg_pin"}
    voltages = {}
    for entry in library[2].get("voltage_map", []):
        supply, value = [field.strip() for field in entry.split(",")]
        voltages[supply] = float(value)
    return {"library": library[1], "cell": cell[1], "pins": pins, "pg_pins": pg_pins, "voltages": voltages}


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

WORK.mkdir(parents=True, exist_ok=True)
files = {}
for mode in MODES:
    for corner in CORNERS:
        stem = f"{NAME}_{corner}" if mode == "func" else f"{NAME}_{mode}_{corner}"
        files[f"{mode}_{corner}_late"] = VIEWS / f"{stem}.lib"
        files[f"{mode}_{corner}_early"] = VIEWS / f"{stem}_early.lib"
files["netlist"] = VIEWS / f"{NAME}.v"
files["database"] = RUN_DIR / f"{STEM}.odb"
if os.environ.get("MODELS_CASE"):
    print(f"case {os.environ['MODELS_CASE']}")
    files.update(runpy.run_path(os.environ["MODELS_CASE"])["make_case"](dict(files), WORK))

missing = [label for label, path in files.items() if not path.is_file() or path.stat().st_size == 0]
verdict("model_files", not missing, f"missing or empty: {listed(missing)}" if missing
        else f"{len(files) - 2} models in {VIEWS}")

text = files["netlist"].read_text() if files["netlist"].is_file() else ""
ports = {}
for direction, msb, lsb, name in re.findall(
        r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text, re.M):
    bits = range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1) if msb else [None]
    for bit in bits:
        ports[name if bit is None else f"{name}[{bit}]"] = direction
if not ports:
    verdict("ports", False, f"no ports read from {files['netlist']}")

models = {}
for label, path in files.items():
    if not label.endswith(("_late", "_early")) or not path.is_file():
        continue
    try:
        models[label] = read_model(path)
    except (OSError, ValueError, IndexError, KeyError) as error:
        verdict(f"read_{label}", False, f"unreadable: {error}")

# ----------------------------------------------------------------------------
# Supplies, arcs and early against late
# ----------------------------------------------------------------------------

for mode in MODES:
    for corner, (_, _, voltage) in CORNERS.items():
        late = models.get(f"{mode}_{corner}_late")
        early = models.get(f"{mode}_{corner}_early")
        if late is None or early is None:
            continue
        tag = f"{mode}_{corner}"

        # Supply pins
        problems = []
        for side, model in (("late", late), ("early", early)):
            if model["voltages"] != {"VDD": voltage, "VSS": 0.0}:
                problems.append(f"{side} voltage_map {model['voltages']}")
            kinds = {pin: attributes.get("pg_type") for pin, attributes in model["pg_pins"].items()}
            if kinds != {"VDD": "primary_power", "VSS": "primary_ground"}:
                problems.append(f"{side} pg_pins {kinds}")
            for supply in ("VDD", "VSS"):
                if supply in model["pins"]:
                    problems.append(f"{side} lists {supply} as a signal pin")
            unrelated = [pin for pin, entry in model["pins"].items()
                         if entry["attributes"].get("related_power_pin") != "VDD"
                         or entry["attributes"].get("related_ground_pin") != "VSS"]
            if unrelated:
                problems.append(f"{side} pins without VDD and VSS as related supplies: {listed(unrelated)}")
        verdict(f"supplies_{tag}", not problems, "; ".join(problems) if problems
                else f"VDD {voltage} V and VSS as pg_pins, every signal pin related to them")

        # Arcs by port
        problems = []
        for port, direction in ports.items():
            for side, model in (("late", late), ("early", early)):
                pin = model["pins"].get(port)
                if pin is None:
                    problems.append(f"{port} missing from the {side} model")
                    continue
                if pin["attributes"].get("direction") != direction:
                    problems.append(f"{port} {pin['attributes'].get('direction')} in the {side} model")
                expected = next((arcs for pattern, arcs in EXPECTED_ARCS[mode] if re.fullmatch(pattern, port)), "none")
                if expected == "none":
                    problems.append(f"{port} has no expectation")
                elif expected is not None and set(pin["arcs"]) != expected:
                    problems.append(f"{port} {side} arcs {sorted(set(pin['arcs']))}")
        unknown = set(late["pins"]) - set(ports)
        if unknown:
            problems.append(f"unknown pins {listed(unknown)}")
        verdict(f"arcs_{tag}", not problems, "; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else "")
                if problems else f"{len(ports)} ports with their arcs in both models")

        # Early arcs never later than late arcs, and the same checks
        problems = []
        outputs = 0
        for port, pin in late["pins"].items():
            other = early["pins"].get(port)
            if other is None:
                continue
            for key, tables in pin["arcs"].items():
                if key[0] != "rising_edge":
                    if other["arcs"].get(key) != tables:
                        problems.append(f"{port} {key[0]} differs between the models")
                    continue
                outputs += 1
                early_tables = other["arcs"].get(key)
                if not early_tables:
                    problems.append(f"{port} has no early arc")
                    continue
                for table in ("cell_rise", "cell_fall"):
                    pairs = list(zip(early_tables.get(table, []), tables.get(table, [])))
                    if not pairs or len(early_tables.get(table, [])) != len(tables.get(table, [])):
                        problems.append(f"{port} {table} tables differ in size")
                    elif any(soon > latest for soon, latest in pairs):
                        problems.append(f"{port} {table} early above late")
        verdict(f"early_late_{tag}", not problems and outputs > 0,
                "; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else "")
                if problems else f"{outputs} outputs with an early arc at or below the late one")

# ----------------------------------------------------------------------------
# Wrapper against the block, each corner and mode
# ----------------------------------------------------------------------------

def constraint_text(mode):
    return "\n".join(Path(source).read_text() for source in MODES[mode]["sources"])


def clock_periods(mode):
    periods = {}
    for name, period in re.findall(r"create_clock -name (\w+)\s+-period ([\d.]+)", constraint_text(mode)):
        periods[name] = float(period)
    if not periods:
        raise ValueError(f"no clocks in the {mode} constraints")
    return periods


def wrapper_files(mode, corner, model):
    """Wrapper netlist, its constraints and the compared pairs.

    Each input is launched by a register through the buffer that the block's
    constraints assume as the driver, and each output is captured by a
    register at its pin."""
    folder = WORK / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    periods = clock_periods(mode)
    constants = MODES[mode]["constants"]
    lines = ["module tsa_wrapper (clk_core, clk_ddc, data_in);",
             "  input clk_core, clk_ddc;",
             f"  input [{len(ports) - 1}:0] data_in;"]
    connections = []
    pairs = []
    cells = []
    for index, (port, direction) in enumerate(sorted(ports.items())):
        if port in periods:
            connections.append(f".{port}({port})")
            continue
        pin = model["pins"].get(port, {"arcs": {}})
        clocks = sorted({related for (kind, related) in pin["arcs"] if kind in ("setup_rising", "hold_rising", "rising_edge")})
        net = "net_" + re.sub(r"\W", "_", port)
        lines.append(f"  wire {net};")
        connections.append(f".{port}({net})")
        if port in constants or not clocks:
            cells.append(f"  assign {net} = data_in[{index}];") if direction == "input" else None
            continue
        # A port captured by both clocks is launched by the first; the other
        # clock is asynchronous to it.
        clock = clocks[0]
        flop = re.sub(r"\W", "_", port)
        if direction == "input":
            cells.append(f"  wire launch_{flop}_q;")
            cells.append(f"  {FLOP} launch_{flop} (.CLK({clock}), .D(data_in[{index}]), .RESET_B(1'b1), .Q(launch_{flop}_q));")
            cells.append(f"  {DRIVER} drive_{flop} (.A(launch_{flop}_q), .X({net}));")
            delays = [delay for delay, check in (("max", "setup_rising"), ("min", "hold_rising"))
                      if (check, clock) in pin["arcs"]]
            pairs.append(("input", port, clock, *delays))
        else:
            cells.append(f"  {FLOP} capture_{flop} (.CLK({clock}), .D({net}), .RESET_B(1'b1), .Q());")
            pairs.append(("output", port, clock, "max", "min"))
    lines += [cell for cell in cells if cell]
    lines += [f"  tsa u_tsa ({', '.join(connections)});", "endmodule"]
    (folder / "wrapper.v").write_text("\n".join(lines) + "\n")

    sdc = [f"create_clock -name {clock} -period {period} [get_ports {clock}]" for clock, period in periods.items()]
    sdc += ["set_propagated_clock [all_clocks]",
            "set_clock_groups -asynchronous " + " ".join(f"-group {clock}" for clock in periods),
            "set_timing_derate -early 0.95 -cell_delay",
            "set_timing_derate -late 1.05 -cell_delay",
            "set_timing_derate -early 0.95 -net_delay",
            "set_timing_derate -late 1.05 -net_delay",
            "set_timing_derate -early 1.0 -cell_delay [get_cells u_tsa]",
            "set_timing_derate -late 1.0 -cell_delay [get_cells u_tsa]"]
    for port, value in constants.items():
        index = sorted(ports).index(port)
        sdc.append(f"set_case_analysis {value} [get_ports {{data_in[{index}]}}]")
    (folder / "wrapper.sdc").write_text("\n".join(sdc) + "\n")
    (folder / "pairs.txt").write_text("\n".join(" ".join(pair) for pair in pairs) + "\n")
    return folder, pairs


def block_constraints(mode, folder):
    """The mode's constraints as the models were written from them."""
    text = constraint_text(mode)
    text, drivers = re.subn(r"^set_driving_cell .*$", "", text, flags=re.M)
    text, budgets = re.subn(r"\[at_mean_arrival (\w+)\]", r"[list -clock \1]", text)
    if drivers != 1 or budgets == 0:
        raise ValueError(f"{mode} constraints: {drivers} driving cell lines, {budgets} budgets")
    path = folder / "block.sdc"
    path.write_text(text)
    return path


def session(part, folder, environment):
    output = folder / f"{part}.txt"
    log = folder / f"{part}.log"
    output.unlink(missing_ok=True)
    # The wrapper has no layout, so it is read by sta, which needs no LEF.
    command = ["sta", "-no_init", "-no_splash", "-exit"] if part == "wrapper" else ["openroad", "-no_init", "-exit", "-threads", "2"]
    with open(log, "w") as handle:
        result = subprocess.run(command + ["tests/check_models.tcl"],
                                env=dict(os.environ, CHECK_PART=part, CHECK_FIGURES=str(output), **environment),
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    lines = output.read_text().splitlines() if output.exists() else []
    if result.returncode != 0 or lines[-1:] != ["end"]:
        tail = log.read_text().splitlines()[-3:]
        raise RuntimeError(f"{part} session stopped ({result.returncode}): {' / '.join(tail)}")
    if part == "wrapper":
        text = log.read_text()
        reading = text[text.index("reading models"):text.index("models read")] if "models read" in text else text
        lines = [f"message {line}" for line in reading.splitlines()[1:] if line.strip()] + lines
    return lines[:-1]


def compare(mode, corner):
    model = models[f"{mode}_{corner}_late"]
    folder, pairs = wrapper_files(mode, corner, model)
    cell_library, sram_library, _ = CORNERS[corner]
    common = {"CHECK_PAIRS": str(folder / "pairs.txt"),
              "CHECK_CELL_LIBRARIES": f"{PLATFORM / cell_library} {SRAM / sram_library}",
              "CHECK_FLOP": FLOP}
    wrapper = session("wrapper", folder, dict(common,
                      CHECK_LATE=str(files[f"{mode}_{corner}_late"]), CHECK_EARLY=str(files[f"{mode}_{corner}_early"]),
                      CHECK_WRAPPER=str(folder / "wrapper.v"), CHECK_SDC=str(folder / "wrapper.sdc")))
    context = folder / "context.txt"
    context.write_text("\n".join(line for line in wrapper if line.startswith("wrapper ")) + "\n")
    block = session("block", folder, dict(common,
                    CHECK_DB=str(files["database"]), CHECK_SPEF=str(VIEWS / f"{NAME}_{corner}.spef"),
                    CHECK_SDC=str(block_constraints(mode, folder)), CHECK_CONTEXT=str(context),
                    CHECK_FREED=MODES[mode].get("freed", "")))
    return pairs, wrapper, block


def judge(mode, corner, pairs, wrapper, block):
    tag = f"{mode}_{corner}"
    messages = [line[8:] for line in wrapper if line.startswith("message ")]
    verdict(f"load_{tag}", not messages, f"OpenSTA: {messages[0]}" if messages
            else "late and early models read as -max and -min without a message")
    # An edge that the wrapper finds no path for is accepted only where the
    # model has no table for it, as for the resets' assertion.
    model = models[f"{mode}_{corner}_late"]
    missing = [line for line in block if line.startswith("missing ")]
    for line in wrapper:
        if not line.startswith("missing "):
            continue
        kind, pin, clock, delay, edge = line.split()[1:6]
        check = "setup_rising" if delay == "max" else "hold_rising"
        tables = model["pins"].get(pin, {"arcs": {}})["arcs"].get((check, clock), {}) if kind == "input" else {"x": 1}
        if kind != "input" or f"{edge}_constraint" in tables:
            missing.append(line)
    through = {}
    for line in wrapper:
        fields = line.split()
        if fields[0] == "wrapper":
            through[tuple(fields[1:6])] = float(fields[6])
    own = {}
    for line in block:
        fields = line.split()
        if fields[0] == "block":
            own[tuple(fields[1:6])] = float(fields[6])
    off = []
    largest = 0.0
    for key, slack in through.items():
        if key not in own:
            continue
        difference = slack - own[key]
        if abs(difference) > abs(largest):
            largest = difference
        if difference > ROUNDING:
            off.append(f"{key[1]} {key[3]} {key[4]} optimistic by {difference:.4f} ns")
        elif -difference > SLACK_TOLERANCE:
            off.append(f"{key[1]} {key[3]} {key[4]} pessimistic by {-difference:.4f} ns")
    compared = len(set(through) & set(own))
    ok = not off and not missing and compared == len(through) and compared > 0
    verdict(f"wrapper_{tag}", ok,
            "; ".join((missing + off)[:3]) + (f" and {len(missing + off) - 3} more" if len(missing + off) > 3 else "")
            if not ok else f"{compared} port slacks through the models within "
                           f"{SLACK_TOLERANCE:.3f} ns of the block, never above it (largest {largest:+.4f} ns)")


jobs = [(mode, corner) for mode in MODES for corner in CORNERS
        if f"{mode}_{corner}_late" in models and f"{mode}_{corner}_early" in models]
only = os.environ.get("MODELS_ONLY")
if only:
    jobs = [job for job in jobs if "_".join(job) in only.split()]
if ports and files["database"].is_file():
    with ThreadPoolExecutor(max_workers=int(os.environ.get("MODELS_JOBS", "3"))) as pool:
        futures = {job: pool.submit(compare, *job) for job in jobs}
        for job, future in futures.items():
            try:
                judge(*job, *future.result())
            except (RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
                verdict(f"wrapper_{'_'.join(job)}", False, str(error))
else:
    verdict("wrapper", False, "no ports or no database")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
