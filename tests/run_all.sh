#!/bin/bash
# Every suite in order; a suite that cannot run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/test-logs
passed=0
failed=0
failures=()

suite() {
    local name=$1
    shift
    local log=build/test-logs/$name.log
    echo "=== $name"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "    passed ($((SECONDS - start)) s)"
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
if ((failed)); then
    echo "failed suites: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
