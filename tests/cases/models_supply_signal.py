# ============================================================================
# models_supply_signal.py : VDD listed as a signal input
# ============================================================================

import re


def make_case(files, work):
    text = files["func_slow_late"].read_text()
    supply = re.search(r"^    pg_pin \(VDD\) \{\n.*?^    \}\n", text, re.M | re.S)
    if supply is None:
        raise RuntimeError("no pg_pin VDD in the slow model")
    signal = '    pin ("VDD") {\n      direction : input;\n      capacitance : 0.00000;\n    }\n'
    copy = work / "case_supply_signal.lib"
    copy.write_text(text.replace(supply.group(0), signal))
    return {"func_slow_late": copy}
