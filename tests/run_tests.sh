#!/usr/bin/env bash
# ============================================================================
# run_tests.sh : the project's test command
# ============================================================================
set -u
cd "$(dirname "$0")/.."

LOGS=build/tests
mkdir -p $LOGS
rm -f $LOGS/*.status
passed=0
failed=0
failures=()

# Step result and log tail
tally() {
    local name=$1 status=$2
    if ((status == 0)); then
        passed=$((passed + 1))
        echo "== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAILED, last lines of $LOGS/$name.log:"
        tail -20 "$LOGS/$name.log" | sed 's/^/   /'
    fi
}

step() {
    local name=$1
    shift
    "$@" > "$LOGS/$name.log" 2>&1
    tally "$name" $?
}

# Steps of a chain run one after the other in the background, each leaving
# its status in a file. A step after a failed one is not run and fails.
chain() {
    local name status=0
    for name in "$@"; do
        if ((status == 0)); then
            "step_$name" > "$LOGS/$name.log" 2>&1
            status=$?
        else
            echo "not run: an earlier step of its chain failed" > "$LOGS/$name.log"
        fi
        echo $status > "$LOGS/$name.status"
    done
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# The committed vectors must be what the generator writes from the model,
# for every revision (the final ones under final, the metal fix's under
# final_m1). The final revision runs every base case on the same stimulus.
cases_current() {
    rm -rf $LOGS/cases
    python3 tests/gen_cases.py --out $LOGS/cases || return 1
    python3 tests/gen_cases.py --revision final --out $LOGS/cases/final || return 1
    python3 tests/gen_cases.py --revision final_m1 --out $LOGS/cases/final_m1 || return 1
    local name
    for name in $LOGS/cases/*/; do
        name=$(basename "$name")
        diff -r "$LOGS/cases/$name" "tests/cases/$name" || return 1
    done
    for name in $LOGS/cases/*/script.hex; do
        name=$(basename "$(dirname "$name")")
        diff <(tail -n +2 "tests/cases/$name/script.hex") \
             <(tail -n +2 "tests/cases/final/$name/script.hex") || return 1
    done
}

# Mutants run one at a time within each level's process. A parallel mutant
# run once failed to start a bench script ("Text file busy"), and its cause
# was not found.
step_function()       { signoff run signoff/tsa.toml --only lock,design,bench,coverage --out build/signoff/ci-function; }
step_mutants()        { signoff run signoff/tsa.toml --only mutants -j 1 --out build/signoff/ci-mutants; }
step_final_function() { signoff run signoff/tsa_final.toml --only lock,design,bench,coverage --out build/signoff/ci-final-function; }
step_final_mutants()  { signoff run signoff/tsa_final.toml --only mutants -j 1 --out build/signoff/ci-final-mutants; }
step_flow()           { make ci-flow; }
step_xprop()          { make check-xprop; }
step_final_flow()     { make final-ci-flow; }
step_formal()         { make check-mutant98 && make check-final-mutants; }
step_fine_second()    { make check-fine-second && make check-fine-second-proof; }
step_sample_fifo()    { make check-sample-fifo-reset; }
step_fast_function()  { signoff run signoff/tsa_fast.toml --only lock,design,bench,coverage --out build/signoff/ci-fast-function; }
step_fast_mutants()   { signoff run signoff/tsa_fast.toml --only mutants -j 1 --out build/signoff/ci-fast-mutants; }
step_fast_flow()      { make fast-ci-flow; }
step_fast_formal()    { make fast-formal; }
step_m1_function()    { signoff run signoff/tsa_final_m1.toml --only lock,design,bench,coverage --out build/signoff/ci-m1-function; }
step_m1_mutants()     { signoff run signoff/tsa_final_m1.toml --only mutants -j 1 --out build/signoff/ci-m1-mutants; }
step_m1_flow()        { make m1-ci-flow; }
step_m1_formal()      { make m1-formal; }
step_lp_function()    { signoff run signoff/tsa_lp.toml --only lock,design,bench,coverage --out build/signoff/ci-lp-function; }
step_lp_mutants()     { signoff run signoff/tsa_lp.toml --only mutants -j 1 --out build/signoff/ci-lp-mutants; }
step_lp_flow()        { make lp-ci-flow; }
step_lp_xprop()       { make check-xprop XPROP_NETLIST=build/tsa_lp/1_synth.v CHECK_LEVEL=lp DESIGN_JSON=build/tsa_lp/design.json; }

# ----------------------------------------------------------------------------
# Model, vectors and the patch
# ----------------------------------------------------------------------------

step model          python3 -m pytest -q tests/test_model.py
step cases_current  cases_current
step eco            make eco
final_ready=$((failed == 0))
before=$failed
step fast_eco       make fast-eco
fast_ready=$((failed == before))
before=$failed
step m1_eco         make m1-eco
m1_ready=$((final_ready && failed == before))
before=$failed
step lp_eco         make lp-eco
lp_ready=$((failed == before))

# ----------------------------------------------------------------------------
# The five levels side by side
# ----------------------------------------------------------------------------

# The formal chain runs the speed grade's proofs after the others, because
# they share check-mutant98's folders. Each proof makes its own patched copy.
# Survivor 28's bench check and proof (the final revision and the metal fix)
# have folders of their own and run in a chain of their own, off the formal
# chain, which was the longest.
chains=("function mutants" "flow xprop" "formal fast_formal" "sample_fifo")

# A level's chains run if its patches applied. Otherwise each of their steps
# fails with the reason.
level_chains() {
    local ready=$1 reason=$2 entry name
    shift 2
    for entry in "$@"; do
        if ((ready)); then
            chains+=("$entry")
            continue
        fi
        for name in $entry; do
            echo "not run: $reason" > "$LOGS/$name.log"
            echo 1 > "$LOGS/$name.status"
        done
    done
}

level_chains $final_ready "the final revision's patch or the vectors failed" "final_function final_mutants" "final_flow"
level_chains $fast_ready "the speed grade's patch failed" "fast_function fast_mutants" "fast_flow"
level_chains $m1_ready "the metal fix's patches or the final revision's failed" "m1_function m1_mutants" "m1_flow m1_formal" "fine_second"
level_chains $lp_ready "the low-power grade's patch failed" "lp_function lp_mutants" "lp_flow lp_xprop"
for entry in "${chains[@]}"; do
    chain $entry &
done
wait

for name in function mutants final_function final_mutants flow xprop final_flow formal sample_fifo \
            fast_function fast_mutants fast_flow fast_formal \
            m1_function m1_mutants m1_flow m1_formal fine_second \
            lp_function lp_mutants lp_flow lp_xprop; do
    status=1
    [[ -f $LOGS/$name.status ]] && status=$(cat "$LOGS/$name.status")
    rm -f "$LOGS/$name.status"
    tally "$name" "$status"
done

echo
if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
