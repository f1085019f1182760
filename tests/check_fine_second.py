#!/usr/bin/env python3
# ============================================================================
# check_fine_second.py : final bench runs with the fine record monitor
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MONITOR = "tests/fine_second_monitor.sv"
CLOCK_GATE = "tests/sg13g2_slgcp_1.sv"
SRAM_MODELS = ["RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
RUN_SECONDS = 120

FIELDS = ["meets", "peak_meets", "second_records", "fine_records", "min_gap", "second_to_fine", "fine_to_second"]
SUMMARY = re.compile(r"^MONITOR fine_second " + " ".join(rf"{field}=(\d+|none)" for field in FIELDS) + r"$", re.M)
MEETING = re.compile(r"^MONITOR fine_second meet: .*$", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="build/tsa_final/design.json")
parser.add_argument("--label", default="design")
parser.add_argument("--swap", action="append", default=[],
                    help="a changed copy of the design file of the same name")
parser.add_argument("--run", action="append", default=[],
                    help="plusargs of one bench run, by default every run of the design")
args = parser.parse_args()
os.chdir(ROOT)


def fail(text):
    print(f"FAIL  fine_second: {text}", flush=True)
    sys.exit(1)


def define_list(table):
    defines = table.get("defines") or []
    if isinstance(defines, dict):
        return [f"{key}={value}" for key, value in defines.items()]
    return list(defines)


# ============================================================================
# Sources
# ============================================================================

design_path = Path(args.design)
if not design_path.is_file():
    fail(f"no design description {design_path}")
design = json.loads(design_path.read_text())
bench = design["bench"]

files = list(design["files"])
for swap in args.swap:
    matches = [index for index, name in enumerate(files) if Path(name).name == Path(swap).name]
    if len(matches) != 1 or not Path(swap).is_file():
        fail(f"{swap} stands for no single design file")
    files[matches[0]] = swap

if not os.environ.get("PDK_ROOT"):
    fail("PDK_ROOT must be set")
sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models = [str(sram / name) for name in SRAM_MODELS]
for name in [*files, *bench["files"], MONITOR, CLOCK_GATE, *models]:
    if not Path(name).is_file():
        fail(f"no source {name}")

runs = args.run or bench["plusargs"]
period_ns = design["clocks"][0]["period_ns"]
work = Path("build/checks/fine_second") / args.label

# ============================================================================
# Build
# ============================================================================

# Flags as the sign-off command builds the bench. The clock gate takes the
# project's own model, because the command's comes from the Liberty file.
print(f"== build {args.label}", flush=True)
start = time.monotonic()
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)
command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
           "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
           "--x-initial", "unique", "--x-assign", "unique", "--build-jobs", "2",
           "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench",
           *(f"-D{define}" for define in define_list(design) + define_list(bench)),
           *(f"-I{path}" for path in bench.get("inc") or []),
           *files, *models, CLOCK_GATE, *bench["files"], MONITOR]
with open(work / "build.log", "w") as log:
    built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
if built.returncode:
    fail(f"the bench does not build, see {work}/build.log")
print(f"   {time.monotonic() - start:.0f} s", flush=True)

# ============================================================================
# Runs
# ============================================================================

rows = []
problems = []
for plusargs in runs:
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    log_path = work / f"{name}.log"
    start = time.monotonic()
    try:
        done = subprocess.run([str(work / "obj" / "bench"), *plusargs.split(), f"+period_ns={period_ns}"],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              errors="replace", timeout=RUN_SECONDS)
        output, status = done.stdout, done.returncode
    except subprocess.TimeoutExpired as stopped:
        output, status = (stopped.stdout or b"").decode(errors="replace"), "timeout"
    log_path.write_text(output)
    row = {"run": name, "seconds": time.monotonic() - start}
    rows.append(row)

    for line in MEETING.findall(output):
        print(f"   {name}: {line}", flush=True)

    # Verilator's own report lines and the monitor's summary follow the
    # bench's last line.
    lines = [line.strip() for line in output.splitlines()
             if line.strip() and not line.startswith("- ") and not SUMMARY.match(line)]
    if status != 0:
        problems.append(f"{name} stopped with status {status}, see {log_path}")
    if not lines or lines[-1] != "BENCH PASS":
        problems.append(f"{name} does not end with BENCH PASS")
    if re.search(r"BENCH FAIL|%Error|Assertion failed", output):
        problems.append(f"{name} reports an error")
    if MEETING.search(output):
        problems.append(f"{name}: a held fine record met a peak or second-peak record")

    summary = SUMMARY.findall(output)
    if len(summary) != 1:
        problems.append(f"{name} printed {len(summary)} monitor summaries")
        continue
    row.update(zip(FIELDS, summary[0]))
    if row["meets"] != "0" or row["peak_meets"] != "0":
        problems.append(f"{name}: meets={row['meets']} with second-peak records, "
                        f"peak_meets={row['peak_meets']} with peak records")

# ============================================================================
# Table and verdict
# ============================================================================

print(f"{'run':<18} {'meets':>6} {'peak':>5} {'second':>7} {'fine':>6} {'min gap':>8} "
      f"{'after':>6} {'before':>7} {'time':>7}")
for row in rows:
    figures = [row.get(field, "-") for field in FIELDS]
    print(f"{row['run']:<18} {figures[0]:>6} {figures[1]:>5} {figures[2]:>7} {figures[3]:>6} {figures[4]:>8} "
          f"{figures[5]:>6} {figures[6]:>7} {row['seconds']:>6.1f}s")

counted = [row for row in rows if "meets" in row]
second_total = sum(int(row["second_records"]) for row in counted)
fine_total = sum(int(row["fine_records"]) for row in counted)
gaps = [int(row["min_gap"]) for row in counted if row["min_gap"] != "none"]
print(f"total: {second_total} second-peak records, {fine_total} fine records, "
      f"smallest gap {min(gaps) if gaps else 'none'} cycles")
if not second_total or not fine_total:
    problems.append(f"nothing to judge: {second_total} second-peak and {fine_total} fine records")

for problem in problems:
    print(f"FAIL  fine_second: {problem}")
if problems:
    sys.exit(1)
print(f"PASS  fine_second: {len(rows)} runs, no held fine record met a peak or second-peak record")
