#!/usr/bin/env python3
# ============================================================================
# compare_stages.py : stage hashes of a build against a recorded run
# ============================================================================
# Usage: compare_stages.py REFERENCE CURRENT
# Both files hold lines 'stage kind sha256' (flow/stage_hashes.sh), with
# '#' comments in the reference. Prints each result as equal or different
# and names the first stage that differs. A difference is a finding, not a
# failure: the exit status is 1 only when a file is missing, a line does not
# parse or the two files list different results.

import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+) (netlist|def) ([0-9a-f]{64})$")


def read(path):
    results = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        found = LINE.match(line)
        if not found:
            sys.exit(f"{path}:{number}: unparsed line: {line!r}")
        results[(found.group(1), found.group(2))] = found.group(3)
    if not results:
        sys.exit(f"{path}: no stage hashes")
    return results


if len(sys.argv) != 3:
    sys.exit(__doc__ or "usage: compare_stages.py REFERENCE CURRENT")
reference = read(sys.argv[1])
current = read(sys.argv[2])
if set(reference) != set(current):
    sys.exit(f"the files list different results: only in {sys.argv[1]}: "
             f"{sorted(set(reference) - set(current))}, only in {sys.argv[2]}: "
             f"{sorted(set(current) - set(reference))}")

first = None
equal = 0
for key, value in current.items():
    same = reference[key] == value
    equal += same
    if not same and first is None:
        first = key[0]
    print(f"{'equal' if same else 'DIFFERENT':<10} {key[0]:<12} {key[1]:<8} {value[:16]}"
          f"{'' if same else '  (reference ' + reference[key][:16] + ')'}")
print(f"stages: {equal} of {len(current)} results equal to {sys.argv[1]}; "
      + (f"first difference at {first}" if first else "no difference"))
