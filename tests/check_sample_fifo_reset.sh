#!/usr/bin/env bash
# ============================================================================
# check_sample_fifo_reset.sh : sample FIFO, no stale entry after a reset
# ============================================================================
set -eu
cd "$(dirname "$0")/.."

root=${1:-build/checks/formal/sample_fifo}
fifo=rtl/tsa_sample_fifo.sv
rm -rf "$root" && mkdir -p "$root/mutants"

# The harness with a FIFO, as a netlist in which each register of the FIFO
# has its own view of the registers that a reset clears
model() {
    local name=$1 source=$2
    yosys -q -l "$root/$name.yosys.log" -p "
        read_slang --top tsa_sample_fifo_reset $source rtl/tsa_reset_sync.sv \
            tests/formal/tsa_sync_skew.sv tests/formal/tsa_sample_fifo_reset.sv
        hierarchy -top tsa_sample_fifo_reset
        proc
        setundef -undriven -anyseq
        prep -top tsa_sample_fifo_reset
        flatten
        memory_map
        opt_dff
        splitcells
        opt_clean
        formalff -clk2ff w:gclk %co:+[CLK] t:\$*dff* %i
        opt_clean
        write_json $root/$name.json" \
        || { tail "$root/$name.yosys.log"; echo "FAIL  sample_fifo: no model of $source"; exit 1; }
    python3 tests/formal/reset_race.py "$root/$name.json" "$root/$name.race.json" \
        u_fifo.ddc_reset_n u_fifo.core_reset_n > "$root/$name.race.log" \
        || { tail "$root/$name.race.log"; echo "FAIL  sample_fifo: reset_race.py failed on $source"; exit 1; }
    tail -1 "$root/$name.race.log"
}

task() {
    local name=$1 model=$2
    TSA_RACE_MODEL=$root/$model.race.json sby -f -d "$root/$name" tests/formal/tsa_sample_fifo_reset.sby "$name" \
        > "$root/$name.log" 2>&1
}

# The FIFO as built: no stale entry within the bound, and both covers
model fifo "$fifo"
task bounded fifo || { tail "$root/bounded.log"; echo "FAIL  sample_fifo: bounded check failed"; exit 1; }
grep -q "DONE (PASS" "$root/bounded.log" || { tail "$root/bounded.log"; echo "FAIL  sample_fifo: no pass"; exit 1; }
task cover fifo || { tail "$root/cover.log"; echo "FAIL  sample_fifo: a cover was not reached"; exit 1; }
for name in published_in_reset taken_after_sample_reset; do
    grep -q "reached cover statement tsa_sample_fifo_reset.$name" "$root/cover.log" \
        || { tail "$root/cover.log"; echo "FAIL  sample_fifo: cover $name not reached"; exit 1; }
done

# A FIFO whose write enable a reset clears asynchronously must fail
sed -f tests/cases/sample_fifo_async_enable.sed "$fifo" > "$root/mutants/tsa_sample_fifo.sv"
cmp -s "$fifo" "$root/mutants/tsa_sample_fifo.sv" \
    && { echo "FAIL  sample_fifo: tests/cases/sample_fifo_async_enable.sed changed nothing"; exit 1; }
echo "== async_enable (must fail)"
model async_enable "$root/mutants/tsa_sample_fifo.sv"
if task async_enable async_enable; then
    echo "FAIL  sample_fifo: the check passed a write enable cleared asynchronously"
    exit 1
fi
grep "failed assertion tsa_sample_fifo_reset.fresh_entry" "$root/async_enable.log" \
    || { tail "$root/async_enable.log"; echo "FAIL  sample_fifo: the fault failed on another assertion"; exit 1; }
echo "PASS  sample_fifo: no stale entry reaches the core within 64 steps of power-up, with each register" \
     "free to see a reset before or after the edge and a crossing delay of one edge; async_enable fails on fresh_entry"
