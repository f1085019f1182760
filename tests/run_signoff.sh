#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh : sign-off runs and own checks of the five levels
# ============================================================================
set -u
cd "$(dirname "$0")/.."

LOGS=build/signoff-all
mkdir -p $LOGS
rm -f $LOGS/*.status
jobs=${SIGNOFF_JOBS:-4}

# RELEASE=1 adds the command's release bars (--release). Under them nothing
# may be open, and on IHP the command's DRC leaves out the extra rules above
# 10,000 cells. A release rebuild must also repeat the recorded stage hashes.
release=()
exact=()
if [[ ${RELEASE:-0} == 1 ]]; then
    release=(--release)
    exact=(STAGES_EXACT=--exact)
fi

BASE=build/tsa
FINAL=build/tsa_final
FINAL_JSON=$FINAL/design.json
FAST=build/tsa_fast
FAST_JSON=$FAST/design.json
M1=build/tsa_final_m1
M1_JSON=$M1/design.json
LP=build/tsa_lp
LP_JSON=$LP/design.json

# Check with its log and exit status
run() {
    local name=$1
    shift
    "$@" > "$LOGS/$name.log" 2>&1
    echo $? > "$LOGS/$name.status"
}

# ----------------------------------------------------------------------------
# Sign-off command, SIGNOFF_LEVELS levels side by side (2 by default)
# ----------------------------------------------------------------------------

# Each run holds about 5 GB and its DRC decks about 2.5 GB each. Four runs
# side by side outgrew 48 GB (one was stopped by the kernel in run dev-6),
# so a level starts when one of the earlier ones has ended.
levels() {
    local level
    for level in tsa_final tsa_final_m1 tsa tsa_fast tsa_lp; do
        while (( $(jobs -rp | wc -l) >= ${SIGNOFF_LEVELS:-2} )); do wait -n; done
        run level_$level signoff run signoff/$level.toml -j "$jobs" "${release[@]}" &
    done
    wait
}
levels &

# ----------------------------------------------------------------------------
# Own checks, one after the other beside the runs
# ----------------------------------------------------------------------------

# Stage hashes, compared with the recorded run that STAGES_RECORD names
run stages_tsa       make stage-hashes "${exact[@]}"
run stages_tsa_final make final-stage-hashes "${exact[@]}"
run stages_tsa_fast  make fast-stage-hashes "${exact[@]}"
run stages_tsa_final_m1 make m1-stage-hashes "${exact[@]}"
run stages_tsa_lp    make lp-stage-hashes "${exact[@]}"
run scan_tsa         make check-scan SCAN_DB=$BASE/6_final.odb
run scan_tsa_final   make check-scan check-scan-spares SCAN_DB=$FINAL/6_1_eco.odb \
                         SPARE_SCAN_DB=$FINAL/6_1_eco.odb CHECK_LEVEL=final
run scan_tsa_fast    make check-scan SCAN_DB=$FAST/6_1_eco.odb CHECK_LEVEL=fast
run scan_tsa_final_m1 make check-scan SCAN_DB=$M1/6_2_metal.odb CHECK_LEVEL=final
run scan_tsa_lp      make check-scan SCAN_DB=$LP/6_1_eco.odb CHECK_LEVEL=lp
run xprop_tsa        make check-xprop XPROP_NETLIST=$BASE/6_final.v
run xprop_tsa_final  make check-xprop XPROP_NETLIST=$FINAL/6_1_eco.v CHECK_LEVEL=final DESIGN_JSON=$FINAL_JSON
run xprop_tsa_fast   make check-xprop XPROP_NETLIST=$FAST/6_1_eco.v CHECK_LEVEL=fast DESIGN_JSON=$FAST_JSON
run xprop_tsa_final_m1 make check-xprop XPROP_NETLIST=$M1/6_2_metal.v CHECK_LEVEL=final DESIGN_JSON=$M1_JSON
run xprop_tsa_lp     make check-xprop XPROP_NETLIST=$LP/6_1_eco.v CHECK_LEVEL=lp DESIGN_JSON=$LP_JSON
run floorplan_tsa    env LEVEL=tsa RUN_DIR=$BASE FLOORPLAN_DB=$BASE/6_final.odb \
                         openroad -no_init -exit tests/check_floorplan.tcl
run floorplan_tsa_final env LEVEL=tsa_final RUN_DIR=$FINAL FLOORPLAN_DB=$FINAL/6_1_eco.odb \
                         openroad -no_init -exit tests/check_floorplan.tcl
run floorplan_tsa_fast env LEVEL=tsa_fast RUN_DIR=$FAST FLOORPLAN_DB=$FAST/6_1_eco.odb \
                         openroad -no_init -exit tests/check_floorplan.tcl
run floorplan_tsa_final_m1 env LEVEL=tsa_final_m1 RUN_DIR=$FINAL FLOORPLAN_DB=$M1/6_2_metal.odb \
                         openroad -no_init -exit tests/check_floorplan.tcl
run floorplan_tsa_lp env LEVEL=tsa_lp RUN_DIR=$LP FLOORPLAN_DB=$LP/6_1_eco.odb \
                         openroad -no_init -exit tests/check_floorplan.tcl
run layers_tsa_final_m1 make check-m1-layers
run grid_tsa_final   make check-grid GRID_BASE=$BASE/6_final.odb GRID_FINAL=$FINAL/6_1_eco.odb
run grid_tsa_fast    make check-grid GRID_BASE=$BASE/6_final.odb GRID_FINAL=$FAST/6_1_eco.odb
run grid_tsa_lp      make check-grid GRID_BASE=$BASE/6_final.odb GRID_FINAL=$LP/6_1_eco.odb

# Proofs that stand for the sign-off mutant check's survivors of each level
run formal_tsa       make check-mutant98
run formal_tsa_final make check-final-mutants check-fine-second check-fine-second-proof
run formal_tsa_fast  make fast-formal
run formal_tsa_final_m1 make m1-formal check-m1-mutants
run formal_tsa_lp    make lp-formal
run formal_sample_fifo make check-sample-fifo-reset

# Views of the five levels, two at a time beside the sign-off runs, then
# their checks, because the other levels' pins are compared with the base's
# LEF
run views_tsa        make views &
base=$!
run views_tsa_final  make final-views &
final=$!
wait $base $final
run views_tsa_fast   make fast-views &
fast=$!
run views_tsa_final_m1 make m1-views &
metal=$!
wait $fast $metal
run views_tsa_lp     make lp-views
run views_check_tsa  make check-views &
base=$!
run views_check_tsa_final make check-views-boundary &
final=$!
run views_check_tsa_fast make check-views-fast &
fast=$!
run views_check_tsa_final_m1 make check-views-m1 &
metal=$!
wait $base $final $fast $metal
run views_check_tsa_lp make check-views-lp
wait

# Running-maximum compare slack of each level
run compare_tsa       bash tests/compare_slack.sh build/signoff/tsa 'u_peak/max_power'
run compare_tsa_final bash tests/compare_slack.sh build/signoff/tsa_final 'u_peak/rank_power'
run compare_tsa_fast  bash tests/compare_slack.sh build/signoff/tsa_fast 'u_peak/max_power'
run compare_tsa_final_m1 bash tests/compare_slack.sh build/signoff/tsa_final_m1 'u_peak/rank_power'
run compare_tsa_lp    bash tests/compare_slack.sh build/signoff/tsa_lp 'u_peak/max_power'

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

passed=0
failed=()
for file in $LOGS/*.status; do
    name=$(basename "$file" .status)
    if [[ $(cat "$file") == 0 ]]; then
        passed=$((passed + 1))
    else
        failed+=("$name")
    fi
    case $name in
        level_*)   echo "$name: $(grep -E '^SIGNOFF ' "$LOGS/$name.log" | tail -1)" ;;
        compare_*) echo "$name: $(tail -1 "$LOGS/$name.log")" ;;
        stages_*)  echo "$name: $(grep '^stages:' "$LOGS/$name.log" | head -1)" ;;
        *)       echo "$name: exit status $(cat "$file")" ;;
    esac
done

# Only SIGNOFF PASS signs a level off, because an open or partial verdict
# also exits 0.
for name in level_tsa level_tsa_final level_tsa_fast level_tsa_final_m1 level_tsa_lp; do
    if ! grep -q '^SIGNOFF PASS' "$LOGS/$name.log"; then
        [[ " ${failed[*]} " == *" $name "* ]] || failed+=("$name")
    fi
done

if ((${#failed[@]})); then
    echo "make signoff: NOT PASSED, ${#failed[@]} failed: ${failed[*]}"
    exit 1
fi
echo "make signoff: ALL PASSED, the five levels SIGNOFF PASS and $((passed - 5)) own checks"
