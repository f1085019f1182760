#!/usr/bin/env python3
# ============================================================================
# run_bench.py : bench runs of a design description at a chosen period
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK_GATE = "tests/sg13g2_slgcp_1.sv"
SRAM_MODELS = ["RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
RUN_SECONDS = 300

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--period", type=float, help="clk_core period in ns, by default the description's")
parser.add_argument("--out", required=True, help="folder for the build and the logs")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--run", action="append", default=[],
                    help="plusargs of one bench run, by default every run of the design")
args = parser.parse_args()
os.chdir(ROOT)

design = json.loads(Path(args.design).read_text())
bench = design["bench"]
clock = next(entry for entry in design["clocks"] if entry["port"] == "clk_core")
period_ns = args.period or clock["period_ns"]

# Defines may be a list or a table of names and values
defines = []
for table in (design, bench):
    given = table.get("defines") or []
    defines += [f"{key}={value}" for key, value in given.items()] if isinstance(given, dict) else list(given)

# ============================================================================
# Build
# ============================================================================

if not os.environ.get("PDK_ROOT"):
    sys.exit("FAIL  bench: PDK_ROOT must be set")
sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models = [str(sram / name) for name in SRAM_MODELS]

# The sign-off command's Verilator flags, with the project's clock gate
work = Path(args.out)
shutil.rmtree(work / "obj", ignore_errors=True)
work.mkdir(parents=True, exist_ok=True)
command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
           "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
           "--x-initial", "unique", "--x-assign", "unique", "--build-jobs", str(args.jobs),
           "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench",
           *(f"-D{define}" for define in defines),
           *(f"-I{path}" for path in bench.get("inc") or []),
           *design["files"], *models, CLOCK_GATE, *bench["files"]]
print(f"== build {work}", flush=True)
start = time.monotonic()
with open(work / "build.log", "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
        sys.exit(f"FAIL  bench: the bench does not build, see {work}/build.log")
print(f"   {time.monotonic() - start:.0f} s", flush=True)

# ============================================================================
# Runs
# ============================================================================


def run(plusargs):
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    start = time.monotonic()
    try:
        done = subprocess.run([str(work / "obj" / "bench"), *plusargs.split(), f"+period_ns={period_ns}"],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              errors="replace", timeout=RUN_SECONDS)
        output, status = done.stdout, done.returncode
    except subprocess.TimeoutExpired as stopped:
        output, status = (stopped.stdout or b"").decode(errors="replace"), "timeout"
    (work / f"{name}.log").write_text(output)

    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    problems = []
    if status != 0:
        problems.append(f"status {status}")
    if not lines or lines[-1] != "BENCH PASS":
        problems.append("no BENCH PASS")
    problems += re.findall(r"Assertion failed.*|BENCH FAIL.*", output)[:3]
    figure = re.search(r"^FIGURE spectrum_cycles (\S+)", output, re.M)
    return {"run": name, "seconds": time.monotonic() - start, "problems": problems,
            "spectrum": figure.group(1) if figure else "-"}


runs = args.run or bench["plusargs"]
with ThreadPoolExecutor(args.jobs) as pool:
    rows = list(pool.map(run, runs))

# ============================================================================
# Table and verdict
# ============================================================================

print(f"period {period_ns} ns, {len(rows)} runs")
print(f"{'run':<20} {'verdict':<8} {'spectrum':>9} {'time':>7}")
for row in rows:
    verdict = "FAIL" if row["problems"] else "PASS"
    print(f"{row['run']:<20} {verdict:<8} {row['spectrum']:>9} {row['seconds']:>6.1f}s")
    for problem in row["problems"]:
        print(f"   {problem}")
failed = sum(1 for row in rows if row["problems"])
print(f"{len(rows) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
