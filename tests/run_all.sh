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

suite engine make test-engine
suite fft-rtl make test-fft-rtl
suite fft-frozen bash tests/cases/fft/check_frozen.sh
suite devblock make devblock
suite tcl make test-tcl
suite layout make test-layout
suite judge make test-judge
suite e2e-reduced bash tests/e2e/run.sh

echo
if ((failed)); then
    echo "failed suites: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
