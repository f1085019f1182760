#!/usr/bin/env bash
# ============================================================================
# check_formatter_skid.sh : speed grade formatter proofs and their faults
# ============================================================================
set -eu
cd "$(dirname "$0")/.."

fast_rtl=${1:-build/tsa_fast/src/rtl}
root=${2:-build/checks/formal/fast}
formatter=$fast_rtl/tsa_formatter.sv

[[ -f $formatter ]] || { echo "FAIL  formatter_skid: no patched formatter $formatter"; exit 1; }
rm -rf "$root" && mkdir -p "$root/mutants"

# A copy of the formatter with one line changed
mutate() {
    local name=$1 expression=$2
    sed -e "$expression" "$formatter" > "$root/mutants/$name.sv"
    if [[ $(diff "$formatter" "$root/mutants/$name.sv" | grep -c '^[<>]') -ne 2 ]]; then
        echo "FAIL  formatter_skid: the $name mutant did not change exactly one line"
        exit 1
    fi
}

# A task that must fail, on the named assertion
must_fail() {
    local task=$1 assertion=$2 what=$3
    echo "== $task mutant (must fail)"
    if TSA_MUTANTS=$root/mutants sby -f -d "$root/$task" tests/formal/tsa_formatter_skid.sby "$task" \
            > "$root/$task.log" 2>&1; then
        echo "FAIL  formatter_skid: the proof passed $what"
        exit 1
    fi
    grep "failed assertion tsa_formatter_order.$assertion" "$root/$task.log" || { tail "$root/$task.log"; exit 1; }
}

# Port register fed from the FIFO head alone
mutate port_head "s/port_data <= skid_valid ? skid_data : entry\[0\];/port_data <= entry[0];/"
# Admission with one record claimed, whatever the FIFO holds
mutate admit_room "s/3'd1:    admit_room = !occupied\[3\];/3'd1:    admit_room = 1'b1;/"

# The formatter's own checks, record order and admission, with free inputs
TSA_FAST_RTL=$fast_rtl sby -f -d "$root/order" tests/formal/tsa_formatter_skid.sby order

must_fail port_head order_held "a port that takes the FIFO head"
must_fail admit_room admission_rule "a hop admitted beyond the rule"
echo "PASS  formatter_skid: order and admission proved, port_head mutant fails on order_held," \
     "admit_room mutant on admission_rule"
