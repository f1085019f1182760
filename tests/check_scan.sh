#!/usr/bin/env bash
# ============================================================================
# check_scan.sh : scan shift simulation of the stitched netlist
# ============================================================================
set -u
cd "$(dirname "$0")/.."

database=${1:-build/tsa/5_1_stitch.odb}
case_script=${2:-}
name=design
[[ -n $case_script ]] && name=$(basename "$case_script" .tcl)
work=build/checks/scan${CHECK_LEVEL:+_$CHECK_LEVEL}/$name

fail() {
    echo "FAIL  scan: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in openroad yosys verilator; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -n ${PDK_ROOT:-} && -n ${FLOW_HOME:-} ]] || fail "PDK_ROOT and FLOW_HOME must be set"
[[ -f $database ]] || fail "no database $database"
[[ -z $case_script || -f $case_script ]] || fail "no case $case_script"

liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$liberty" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [[ -f $file ]] || fail "no kit file $file"
done

rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Chain trace and netlist
# ----------------------------------------------------------------------------

echo "== trace $database${case_script:+ with $case_script}"
start=$SECONDS
SCAN_DB=$database SCAN_OUT=$work SCAN_CASE=$case_script \
    timeout 600 openroad -no_init -exit -threads 4 tests/scan_trace.tcl > "$work/trace.log" 2>&1
status=$?
sed -n '/^chain /,$p' "$work/trace.log" | grep -v '^\[' || true
((status == 0)) || fail "trace failed (status $status), see $work/trace.log"
grep -q '^PASS  trace:' "$work/trace.log" || fail "trace gave no result, see $work/trace.log"
echo "   $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Cell models and build
# ----------------------------------------------------------------------------

# Logic cell models come from the Liberty functions. Yosys skips the clock
# gate, which has its own model in tests/sg13g2_slgcp_1.sv.
echo "== build"
start=$SECONDS
yosys -q -l "$work/cells.log" \
    -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
    > /dev/null 2>&1 || fail "cell models failed, see $work/cells.log"

timeout 1800 verilator --binary -j 4 --top-module scan_shift_tb -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    --Mdir "$work/obj" -o sim \
    tests/scan_shift_tb.sv tests/sg13g2_slgcp_1.sv "$work/cells.v" "$work/netlist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/build.log" 2>&1 || fail "Verilator build failed, see $work/build.log"
echo "   $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

# Start the flops from random values, so that only the shifted pattern can
# match.
echo "== shift"
start=$SECONDS
mapfile -t lengths < <(awk 'NR > 1 { printf "+length%d=%d\n", $1, $2 }' "$work/chains.rpt")
timeout 600 "$work/obj/sim" "${lengths[@]}" +verilator+rand+reset+2 +verilator+seed+1 \
    > "$work/sim.log" 2>&1
status=$?
grep -E '^(chain|[0-9]|FAIL|PASS)' "$work/sim.log"
((status == 0)) || fail "simulation failed (status $status), see $work/sim.log"
grep -q '^PASS  scan shift:' "$work/sim.log" || fail "simulation gave no result, see $work/sim.log"
echo "   $((SECONDS - start)) s"

echo "PASS  scan: $database"
