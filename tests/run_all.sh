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

# run_suite NAME COMMAND... runs a suite and keeps its exit status and time; report_suite NAME prints
# and counts it. Suites that share nothing run side by side this way.
run_suite() {
    local name=$1
    shift
    local began=$SECONDS
    "$@" >"build/test-logs/$name.log" 2>&1
    echo "$? $((SECONDS - began))" >"build/test-logs/$name.status"
}

report_suite() {
    local name=$1
    local log=build/test-logs/$name.log
    local reason status took
    reason=$(known_miss "$name")
    echo "=== $name"
    if [ ! -s "build/test-logs/$name.status" ]; then
        status=1
        took=0
        echo "suite did not record its status" >>"$log"
    else
        read -r status took <"build/test-logs/$name.status"
    fi
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        if [ -n "$reason" ]; then
            echo "    passed ($took s), though listed as a known miss: take it off tests/known_misses.txt"
        else
            echo "    passed ($took s)"
        fi
    elif [ -n "$reason" ]; then
        misses+=("$name")
        echo "    MISS, listed ($took s): $reason"
        tail -n 10 "$log" | sed 's/^/    /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAILED ($took s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
    grep -E '^[0-9]+ passed, [0-9]+ failed|tests passed|tests failed' "$log" | tail -n 1 | sed 's/^/    /'
}

suite() {
    run_suite "$@"
    report_suite "$1"
}

# The reduced stock start takes longest, so it starts first and the short suites run beside it
rm -f build/test-logs/*.status
make fft-start-reduced FFT_REDUCED_CORES=8 >build/test-logs/fft-start-reduced.log 2>&1 &
start_job=$!

suite engine make test-engine
suite fft-rtl make test-fft-rtl
suite fft-drop-rtl make test-fft-drop-rtl
suite fft-frozen bash tests/cases/fft/check_frozen.sh
suite fec-rtl make test-fec-rtl
suite fec-ports make test-fec-ports
suite size-budget bash tests/size_budget/run.sh
suite netlist-change make test-netlist-change
suite netlist-eco make test-netlist-eco
suite devblock make devblock

# The greedy baseline's cases keep their own copies of the development block and take a few
# minutes on two threads, so they run beside every suite after this one
run_suite greedy make test-greedy &
greedy_job=$!

# Both use the development block, each in a build folder of its own
run_suite tcl make test-tcl &
tcl_job=$!
run_suite layout make test-layout &
layout_job=$!
wait $tcl_job $layout_job
report_suite tcl
report_suite layout
suite judge make test-judge

echo "=== waiting for the reduced start"
if ! wait $start_job; then
    echo "    the reduced start failed, last lines of build/test-logs/fft-start-reduced.log:"
    tail -n 25 build/test-logs/fft-start-reduced.log | sed 's/^/    /'
fi

# Each streaming and control port of the synthesized block reaches one flop
suite fft-ports python3 tests/cases/fft/tb/port_fanout.py \
    "$(tests/cases/fft/flow/flow.sh reduced --where)/results/asap7/fft_reduced/base/1_2_yosys.v"

# The drop's ECO netlist on the reduced start, built from its synthesis and proven
suite fft-drop-eco env NUM_CORES=4 bash tests/cases/fft/drop/eco.sh reduced build/fft-drop/rtl build/fft-drop/eco-reduced

# The planted faults work on copies of the tree, so they run beside the end-to-end run
# The router and the noise probe set the end-to-end pace, so its sessions get eight threads
run_suite e2e-reduced env E2E_THREADS=8 bash tests/e2e/run.sh fft reduced &
e2e_job=$!
run_suite faults bash tests/faults/run.sh &
faults_job=$!
wait $e2e_job $faults_job
report_suite e2e-reduced
report_suite faults
wait $greedy_job
report_suite greedy

echo
if ((${#misses[@]})); then
    echo "listed misses: ${misses[*]}"
fi
if ((failed)); then
    echo "failed suites: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
