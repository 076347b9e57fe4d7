#!/bin/bash
# Every suite, side by side where they share nothing; a suite that cannot run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/test-logs
mkdir -p "$logs" build/fft
rm -f "$logs"/*.status "$logs"/*.status.new "$logs"/*.pid
began_all=$(date +%s)
export began_all
passed=0
failed=0
failures=()
misses=()

# Threads for the reduced start, recoup, the null run and the judge, sized for machines of 8 to
# 16 cores. The reduced start's database is the same at 3, 4 and 8 threads, so the count changes
# only the time.
cores=${CI_CORES:-$(nproc)}
((cores > 16)) && cores=16
((cores < 1)) && cores=1

# A suite named in known_misses.txt is a listed miss: it runs, and its failure is printed
# without failing the run
known_miss() {
    grep -E "^$1[[:space:]]" tests/known_misses.txt 2>/dev/null | cut -f2-
}

# record NAME STATUS SECONDS BEGAN keeps a job's exit status, its time and when it began, counted
# from the start of the whole run. The file is renamed into place, so a reader never sees half.
record() {
    echo "$2 $3 $4" >"$logs/$1.status.new"
    mv "$logs/$1.status.new" "$logs/$1.status"
}

# run_suite NAME COMMAND... runs a suite or step and records it
run_suite() {
    local name=$1
    shift
    local began status
    began=$(date +%s)
    "$@" >"$logs/$name.log" 2>&1
    status=$?
    record "$name" $status $(($(date +%s) - began)) $((began - began_all))
    return $status
}

# await NAME waits until NAME has ended and succeeds if it passed. A job that died without
# recording its status counts as failed rather than being waited for until CI's time-out.
await() {
    local file=$logs/$1.status pid
    while [ ! -s "$file" ]; do
        pid=$(cat "$logs/$1.pid" 2>/dev/null)
        if [ -n "$pid" ] && ! kill -0 "$pid" 2>/dev/null && [ ! -s "$file" ]; then
            return 1
        fi
        sleep 1
    done
    [ "$(cut -d' ' -f1 "$file")" = 0 ]
}

# job NAME "PREREQUISITES" COMMAND... runs COMMAND in the background once every prerequisite has
# passed. When one failed the job does not run and fails, naming it. A prerequisite written
# after:NAME need only have ended.
job() {
    local name=$1 needs=$2
    shift 2
    (
        for need in $needs; do
            if [[ $need == after:* ]]; then
                await "${need#after:}"
            elif ! await "$need"; then
                echo "not run, because $need failed (see $logs/$need.log)" >"$logs/$name.log"
                record "$name" 1 0 $(($(date +%s) - began_all))
                exit 1
            fi
        done
        run_suite "$name" "$@"
    ) &
    echo $! >"$logs/$name.pid"
}

report_suite() {
    local name=$1
    local log=$logs/$name.log
    local reason status took began
    reason=$(known_miss "$name")
    echo "=== $name"
    if [ ! -s "$logs/$name.status" ]; then
        status=1
        took=0
        echo "suite did not record its status" >>"$log"
    else
        read -r status took began <"$logs/$name.status"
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

# The reduced FFT's start and end-to-end run are the longest chain, so they keep the normal
# priority and every job off that chain runs at a lower one on the cores they leave
low="nice -n 10"

# Builds that suites share
job engine-build "" make engine
job devblock "" $low make devblock
job ihpblock "" $low make ihpblock

# The reduced start begins at once. Its synthesis is a step of its own because the drop's ECO
# suite and the port check need only the netlist.
job fft-synth-reduced "" env NUM_CORES="$cores" tests/cases/fft/flow/flow.sh reduced synth
job fft-start-reduced "fft-synth-reduced" env NUM_CORES="$cores" tests/cases/fft/flow/flow.sh reduced

# Short suites, one after another on one core
(
    run_suite fft-rtl $low make test-fft-rtl
    run_suite fft-drop-rtl $low make test-fft-drop-rtl
    run_suite fft-frozen $low bash tests/cases/fft/check_frozen.sh
    run_suite fec-frozen $low bash tests/cases/fec/check_frozen.sh
    run_suite fec-rtl $low make test-fec-rtl
    run_suite fec-ports $low make test-fec-ports
    run_suite size-budget $low bash tests/size_budget/run.sh
    run_suite netlist-change $low make test-netlist-change
    run_suite netlist-eco $low make test-netlist-eco
) &

# The engine is built once by its step. The make targets of these suites would configure and build
# it again, and two cmake runs in one build folder at once can break it.
job engine "engine-build" $low ctest --test-dir build/engine --output-on-failure
job tcl "engine-build devblock" $low bash tests/tcl/run_tests.sh
job layout "devblock ihpblock" $low make test-layout
job judge "devblock" $low make test-judge

# The greedy baseline's cases work on their own copies of the development block
job greedy "devblock" $low make test-greedy

# Each streaming and control port of the synthesized block reaches one flop
job fft-ports "fft-synth-reduced" $low python3 tests/cases/fft/tb/port_fanout.py \
    "$(tests/cases/fft/flow/flow.sh reduced --where)/results/asap7/fft_reduced/base/1_2_yosys.v"

# Registers that the control reset reaches through its synchronizer, on the reduced FFT's netlist and
# on a synthesis of the reduced FEC made in the suite
job reset-reach "fft-synth-reduced" $low bash tests/reset_reach/run.sh

# The drop's ECO netlist, built from the reduced start's synthesis and proven. It points
# build/fft/reduced/current at a synthesis of the changed RTL for a while, and the constraint
# faults read the start through that link, so they wait for it.
job fft-drop-eco "fft-synth-reduced" $low env NUM_CORES=4 bash tests/cases/fft/drop/eco.sh reduced \
    build/fft-drop/rtl build/fft-drop/eco-reduced

# The start's report stops on a copy of the start whose divider flop lost its dont-touch
job fft-report "fft-start-reduced" $low bash tests/fft_report/run.sh

# The router and the noise probe set the end-to-end pace
job e2e-reduced "engine-build fft-start-reduced" env E2E_CORES="$cores" E2E_THREADS="$cores" \
    bash tests/e2e/run.sh fft reduced

# The planted faults work on copies of the tree, beside the end-to-end run
job faults "fft-start-reduced after:fft-drop-eco devblock ihpblock" $low env FAULTS_JOBS=$(((cores + 3) / 4)) \
    bash tests/faults/run.sh

wait

for name in engine fft-rtl fft-drop-rtl fft-frozen fec-frozen fec-rtl fec-ports size-budget netlist-change netlist-eco \
    devblock tcl layout judge greedy fft-ports reset-reach fft-drop-eco fft-report e2e-reduced faults; do
    report_suite "$name"
done

# Steps shared by several suites: a failed one fails the suites that need it, named above
echo
echo "steps and suites, seconds from the start of the run:"
printf '    %-18s %6s %6s %6s  %s\n' name began took ended status
for file in "$logs"/*.status; do
    name=$(basename "$file" .status)
    read -r status took began <"$file"
    printf '    %-18s %6s %6s %6s  %s\n' "$name" "$began" "$took" "$((began + took))" \
        "$([ "$status" = 0 ] && echo passed || echo "failed ($status)")"
done | sort -k2,2n -k1,1
for name in engine-build ihpblock fft-synth-reduced fft-start-reduced; do
    status=missing
    [ -s "$logs/$name.status" ] && read -r status _ <"$logs/$name.status"
    if [ "$status" != 0 ]; then
        echo "step $name failed, last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    fi
done
echo "    whole run: $(($(date +%s) - began_all)) s on $cores cores"

echo
if ((${#misses[@]})); then
    echo "listed misses: ${misses[*]}"
fi
if ((failed)); then
    echo "failed suites: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
