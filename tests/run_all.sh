#!/bin/bash
# Every suite in order; a suite that cannot run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/test-logs
passed=0
failed=0
failures=()
misses=()

# A suite named in known_misses.txt is a listed miss: it runs, and its failure is printed
# without failing the run
known_miss() {
    grep -E "^$1[[:space:]]" tests/known_misses.txt 2>/dev/null | cut -f2-
}

suite() {
    local name=$1
    shift
    local log=build/test-logs/$name.log
    local reason
    reason=$(known_miss "$name")
    echo "=== $name"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        if [ -n "$reason" ]; then
            passed=$((passed + 1))
            echo "    passed ($((SECONDS - start)) s), though listed as a known miss: take it off tests/known_misses.txt"
        else
            passed=$((passed + 1))
            echo "    passed ($((SECONDS - start)) s)"
        fi
    elif [ -n "$reason" ]; then
        misses+=("$name")
        echo "    MISS, listed ($((SECONDS - start)) s): $reason"
        tail -n 10 "$log" | sed 's/^/    /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
    grep -E '^[0-9]+ passed, [0-9]+ failed|tests passed|tests failed' "$log" | tail -n 1 | sed 's/^/    /'
}

# The reduced stock start takes longest, so it starts first and the short suites run beside it
make fft-start-reduced FFT_REDUCED_CORES=6 >build/test-logs/fft-start-reduced.log 2>&1 &
start_job=$!

suite engine make test-engine
suite fft-rtl make test-fft-rtl
suite fft-frozen bash tests/cases/fft/check_frozen.sh
suite devblock make devblock
suite tcl make test-tcl
suite layout make test-layout
suite judge make test-judge
echo "=== waiting for the reduced start"
if ! wait $start_job; then
    echo "    the reduced start failed, last lines of build/test-logs/fft-start-reduced.log:"
    tail -n 25 build/test-logs/fft-start-reduced.log | sed 's/^/    /'
fi
suite e2e-reduced bash tests/e2e/run.sh
suite faults bash tests/faults/run.sh

echo
if ((${#misses[@]})); then
    echo "listed misses: ${misses[*]}"
fi
if ((failed)); then
    echo "failed suites: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
