#!/usr/bin/env python3
# ============================================================================
# design.py : design description of the final revision's copy
# ============================================================================

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

source = pathlib.Path(sys.argv[1])
design = json.loads((ROOT / "design.json").read_text())

# Sources of the patched copy
design["files"] = [str(source / name) for name in design["files"]]
bench = design["bench"]
bench["files"] = [str(source / name) for name in bench["files"]]

# Vectors and the extra run
bench["data"] = ["tests/cases/final"]
bench["plusargs"] = bench["plusargs"] + ["+test=second"]

# Every source present
for name in design["files"] + bench["files"]:
    if not (ROOT / name).is_file():
        raise SystemExit(f"design.py: {name} is missing from the patched copy")

json.dump(design, sys.stdout, indent=2)
print()
