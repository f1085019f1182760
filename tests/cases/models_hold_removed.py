# ============================================================================
# models_hold_removed.py : s_axis_tvalid without its hold arc
# ============================================================================

import re


def make_case(files, work):
    text = files["func_slow_late"].read_text()
    pin = re.search(r'^    pin \("s_axis_tvalid"\) \{\n.*?^    \}\n', text, re.M | re.S)
    if pin is None:
        raise RuntimeError("s_axis_tvalid not found in the slow model")
    hold = re.search(r"^      timing \(\) \{\n(?:(?!^      \}\n).)*?timing_type : hold_rising;.*?^      \}\n",
                     pin.group(0), re.M | re.S)
    if hold is None:
        raise RuntimeError("s_axis_tvalid has no hold arc to remove")
    copy = work / "case_hold_removed.lib"
    copy.write_text(text.replace(pin.group(0), pin.group(0).replace(hold.group(0), "")))
    return {"func_slow_late": copy}
