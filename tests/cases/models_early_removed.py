# ============================================================================
# models_early_removed.py : m_axis_tvalid without its early arc
# ============================================================================

import re


def make_case(files, work):
    text = files["func_slow_early"].read_text()
    pin = re.search(r'^    pin \("m_axis_tvalid"\) \{\n.*?^    \}\n', text, re.M | re.S)
    if pin is None:
        raise RuntimeError("m_axis_tvalid not found in the slow early model")
    arc = re.search(r"^      timing \(\) \{\n(?:(?!^      \}\n).)*?timing_type : rising_edge;.*?^      \}\n",
                    pin.group(0), re.M | re.S)
    if arc is None:
        raise RuntimeError("m_axis_tvalid has no clock-to-output arc to remove")
    copy = work / "case_early_removed.lib"
    copy.write_text(text.replace(pin.group(0), pin.group(0).replace(arc.group(0), "")))
    return {"func_slow_early": copy}
