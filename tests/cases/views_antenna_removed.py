# ============================================================================
# views_antenna_removed.py : s_axis_tvalid without its gate area, a bad LEF
# ============================================================================

import re


def make_case(files, work):
    text = files["lef"].read_text()
    pin = re.search(r"^  PIN s_axis_tvalid\n.*?^  END s_axis_tvalid\n", text, re.M | re.S)
    if pin is None:
        raise RuntimeError("s_axis_tvalid not found in the LEF")
    stripped = re.sub(r"^\s*ANTENNA(MODEL|GATEAREA)\b.*\n", "", pin.group(0), flags=re.M)
    if stripped == pin.group(0):
        raise RuntimeError("s_axis_tvalid has no gate area to remove")
    copy = work / "case_antenna_removed.lef"
    copy.write_text(text.replace(pin.group(0), stripped))
    return {"lef": copy}
