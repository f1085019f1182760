# ============================================================================
# models_without_derate.py : slow models written without the derates
# ============================================================================

import os
from pathlib import Path


# The models are those of flow/model.tcl with tests/cases/model_without_derate.tcl,
# written into the folder that MODELS_CASE_DIR names.
def make_case(files, work):
    folder = Path(os.environ["MODELS_CASE_DIR"])
    name = files["func_slow_late"].name[: -len("_slow.lib")]
    return {"func_slow_late": folder / f"{name}_slow.lib",
            "func_slow_early": folder / f"{name}_slow_early.lib"}
