#!/usr/bin/env bash
# ============================================================================
# check_xprop.sh : four-state reset simulation of netlist and RTL
# ============================================================================
set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/tsa/1_synth.v}
case_script=${2:-}
root=build/checks/xprop${CHECK_LEVEL:+_$CHECK_LEVEL}
design_json=${DESIGN_JSON:-design.json}

fail() {
    echo "FAIL  xprop: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT must be set"
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -z $case_script || -f $case_script ]] || fail "no case $case_script"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [[ -f $file ]] || fail "no kit file $file"
done

mkdir -p "$root"

# Give Q and Q_N 100 ps of delay in a run-time copy of the kit's models. The
# kit's flop outputs switch in the same time step as their clock, and a flop
# behind a clock gate would then sample its neighbour's new value.
models=$root/sg13g2_stdcell_q_delay.v
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$models"
delayed=$(grep -c 'buf #0.1 (Q' "$models")
((delayed > 0)) || fail "no flop output found in $cells/sg13g2_stdcell.v"

# ----------------------------------------------------------------------------
# Build once, run once for each power-up reset
# ----------------------------------------------------------------------------

failed=0

run_design() {
    local name=$1
    shift
    local work=$root/$name
    rm -rf "$work"
    mkdir -p "$work"

    echo "== $name"
    local start=$SECONDS
    if ! timeout 600 iverilog -g2012 -DFUNCTIONAL -o "$work/sim.vvp" -s reset_xprop_tb \
            tests/reset_xprop_tb.sv "$@" "$models" "$cells/sg13g2_udp.v" \
            "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            > "$work/build.log" 2>&1; then
        echo "FAIL  xprop: $name does not build, see $work/build.log"
        failed=1
        return
    fi

    local powerup status
    for powerup in core both; do
        timeout 900 vvp -n "$work/sim.vvp" +powerup=$powerup > "$work/sim_$powerup.log" 2>&1
        status=$?
        grep -E '^(power-up|  +[0-9]|  [a-z]|FAIL|PASS)' "$work/sim_$powerup.log"
        if ((status != 0)) || ! grep -q '^PASS  xprop:' "$work/sim_$powerup.log"; then
            grep -q '^FAIL' "$work/sim_$powerup.log" ||
                echo "FAIL  xprop: $name stopped (status $status), see $work/sim_$powerup.log"
            failed=1
        fi
    done
    echo "   $((SECONDS - start)) s"
}

if [[ -n $case_script ]]; then
    name=$(basename "$case_script" .sed)
    sed -f "$case_script" "$netlist" > "$root/$name.v"
    cmp -s "$netlist" "$root/$name.v" && fail "$case_script changes nothing in $netlist"
    run_design "$name" "$root/$name.v"
else
    run_design netlist "$netlist"

    # The RTL shares the kit's clock gate and SRAM models with the netlist,
    # because it instantiates both.
    mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
    ((${#rtl[@]} > 0)) || fail "$design_json lists no RTL"
    run_design rtl "${rtl[@]}"
fi

label="$netlist and RTL"
[[ -n $case_script ]] && label="$netlist with $case_script"
if ((failed)); then
    echo "FAIL  xprop: $label"
    exit 1
fi
echo "PASS  xprop: $label"
