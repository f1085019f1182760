# ============================================================================
# views_pin_moved.py : m_axis_tvalid moved to the west edge, a bad LEF
# ============================================================================

import re


def make_case(files, work):
    text = files["lef"].read_text()
    pin = re.search(r"^\s*PIN m_axis_tvalid\n.*?^\s*END m_axis_tvalid\n", text, re.M | re.S)
    if pin is None:
        raise RuntimeError("m_axis_tvalid not found in the LEF")

    # Same layer and height, mirrored onto the west edge.
    def to_west(rect):
        left, bottom, right, top = (float(value) for value in rect.groups())
        return f"RECT 0.000 {bottom:.3f} {right - left:.3f} {top:.3f}"

    moved = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", to_west, pin.group(0))
    copy = work / "case_pin_moved.lef"
    copy.write_text(text.replace(pin.group(0), moved))
    return {"lef": copy}
