# ============================================================================
# views_vdd_open.py : one clock tap buffer with VDD open, a bad netlist
# ============================================================================

import re

CELL = "clock_tap_buffer_u_peak_u_spectrum0_u_sram_u_macro"


def make_case(files, work):
    text = files["netlist_pg"].read_text()
    instance = re.search(rf"^ \S+ {CELL} \(.*?\);\n", text, re.M | re.S)
    if instance is None:
        raise RuntimeError(f"{CELL} not found in the supply-aware netlist")
    opened = re.sub(r"\.VDD\(VDD\),\s*|,\s*\.VDD\(VDD\)(?=\);)", "", instance.group(0), count=1)
    if opened == instance.group(0):
        raise RuntimeError(f"{CELL} has no VDD connection to remove")
    copy = work / "case_vdd_open.v"
    copy.write_text(text.replace(instance.group(0), opened))
    return {"netlist_pg": copy}
