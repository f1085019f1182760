#!/usr/bin/env bash
# ============================================================================
# models.sh : Liberty models of a routed revision, both modes
# ============================================================================
# Usage: flow/models.sh   (RUN_DIR, VIEWS_NAME and VIEWS_STEM as for views)
# One OpenROAD session for each corner and mode, side by side with one
# thread each; then flow/liberty.py writes the late and early models.
set -u
views=$RUN_DIR/views
logs=$RUN_DIR/logs
mkdir -p "$logs"
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
declare -A cell_library=(
    [slow]=$platform/sg13g2_stdcell_slow_1p08V_125C.lib
    [typ]=$platform/sg13g2_stdcell_typ_1p20V_25C.lib
    [fast]=$platform/sg13g2_stdcell_fast_1p32V_m40C.lib
)

# Sessions
pids=()
labels=()
for mode in func shift; do
    for corner in slow typ fast; do
        label=$([[ $mode == func ]] && echo "${VIEWS_NAME}_$corner" || echo "${VIEWS_NAME}_${mode}_$corner")
        env CORNER=$corner MODE=$mode THREADS=1 openroad -no_init -exit flow/model.tcl \
            > "$logs/7_model_${mode}_$corner.log" 2>&1 &
        pids+=($!)
        labels+=("$mode $corner $label")
    done
done

# Models
status=0
for index in "${!pids[@]}"; do
    read -r mode corner label <<< "${labels[$index]}"
    if ! wait "${pids[$index]}"; then
        echo "model session $mode $corner failed:"
        tail -5 "$logs/7_model_${mode}_$corner.log"
        status=1
        continue
    fi
    python3 flow/liberty.py "$views/$label.model" "${cell_library[$corner]}" \
        "$views/$label.lib" "$views/${label}_early.lib" || status=1
done
exit $status
