#!/usr/bin/env bash
# ============================================================================
# run_tests.sh : the project's test command
# ============================================================================
set -u
cd "$(dirname "$0")/.."

mkdir -p build/tests
passed=0
failed=0
failures=()

# A step passes only on exit status 0; its log stays in build/tests.
step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "build/tests/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED, last lines of build/tests/$name.log:"
        tail -20 "build/tests/$name.log" | sed 's/^/   /'
    fi
}

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

# The committed vectors must be what the generator writes from the model, for
# both revisions (the final ones in the folder final). The final revision runs
# every base case on the same stimulus.
cases_current() {
    rm -rf build/tests/cases
    python3 tests/gen_cases.py --out build/tests/cases || return 1
    python3 tests/gen_cases.py --revision final --out build/tests/cases/final || return 1
    local name
    for name in build/tests/cases/*/; do
        name=$(basename "$name")
        diff -r "build/tests/cases/$name" "tests/cases/$name" || return 1
    done
    for name in build/tests/cases/*/script.hex; do
        name=$(basename "$(dirname "$name")")
        diff <(tail -n +2 "tests/cases/$name/script.hex") \
             <(tail -n +2 "tests/cases/final/$name/script.hex") || return 1
    done
}

step model          python3 -m pytest -q tests/test_model.py
step cases_current  cases_current

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage, mutants
# ----------------------------------------------------------------------------

step function  signoff run signoff/tsa.toml --only lock,design,bench,coverage \
                   --out build/signoff/ci-function

# Mutants run one at a time. With parallel runs the command's runner once
# failed to start a bench script ("Text file busy"), which fails the check.
step mutants   signoff run signoff/tsa.toml --only mutants -j 1 \
                   --out build/signoff/ci-mutants

# ----------------------------------------------------------------------------
# Flow through placement, its checks and the early sign-off run
# ----------------------------------------------------------------------------

step flow  make ci-flow

# ----------------------------------------------------------------------------
# Four-state simulation after each reset
# ----------------------------------------------------------------------------

step xprop  make check-xprop

echo
if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
