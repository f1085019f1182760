#!/usr/bin/env bash
# ============================================================================
# check_formatter_skid.sh : speed grade formatter proof and its fault
# ============================================================================
set -eu
cd "$(dirname "$0")/.."

fast_rtl=${1:-build/tsa_fast/src/rtl}
root=${2:-build/checks/formal/fast}
formatter=$fast_rtl/tsa_formatter.sv

[[ -f $formatter ]] || { echo "FAIL  formatter_skid: no patched formatter $formatter"; exit 1; }
rm -rf "$root" && mkdir -p "$root/mutants"

# Port register fed from the FIFO head alone
sed -e "s/port_data <= skid_valid ? skid_data : entry\[0\];/port_data <= entry[0];/" \
    "$formatter" > "$root/mutants/port_head.sv"
if [[ $(diff "$formatter" "$root/mutants/port_head.sv" | grep -c '^[<>]') -ne 2 ]]; then
    echo "FAIL  formatter_skid: the port_head mutant did not change exactly one line"
    exit 1
fi

# The formatter's own checks and record order, with free inputs
TSA_FAST_RTL=$fast_rtl sby -f -d "$root/order" tests/formal/tsa_formatter_skid.sby order

echo "== port_head mutant (must fail)"
if TSA_MUTANTS=$root/mutants sby -f -d "$root/port_head" tests/formal/tsa_formatter_skid.sby port_head \
        > "$root/port_head.log" 2>&1; then
    echo "FAIL  formatter_skid: the proof passed a port that takes the FIFO head"
    exit 1
fi
grep "failed assertion tsa_formatter_order.order_held" "$root/port_head.log" || { tail "$root/port_head.log"; exit 1; }
echo "PASS  formatter_skid: order proved, port_head mutant fails on order_held"
