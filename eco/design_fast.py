#!/usr/bin/env python3
# ============================================================================
# design_fast.py : design description of the speed grade's copy
# ============================================================================

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PERIOD_NS = 6.666

source = pathlib.Path(sys.argv[1])
design = json.loads((ROOT / "design.json").read_text())

# Patched sources, with the base vectors and runs
design["files"] = [str(source / name) for name in design["files"]]
design["bench"]["files"] = [str(source / name) for name in design["bench"]["files"]]

# clk_core at 150 MHz
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(clocks) != 1:
    raise SystemExit("design_fast.py: design.json must name clk_core once")
clocks[0]["period_ns"] = PERIOD_NS
clocks[0]["target_ns"] = PERIOD_NS
design["flow"]["sdc"] = ["constraints/tsa_fast_func.sdc"]

missing = [name for name in design["files"] + design["bench"]["files"] if not (ROOT / name).is_file()]
if missing:
    raise SystemExit(f"design_fast.py: {missing[0]} is missing from the patched copy")

json.dump(design, sys.stdout, indent=2)
print()
