#!/bin/bash
# Greedy baseline cases on a planted copy of the development block, and replay's flop edge check

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/greedy
cases=$root/tests/cases/greedy
build=$root/build/greedy-tests
devblock=${DEVBLOCK:-$root/build/devblock}
start=$devblock/results/asap7/gcd/base/6_final.odb
threads=${GREEDY_TEST_THREADS:-2}
passed=0
failed=0
missed=0

# Cases listed as greedy/NAME in known_misses.txt still run, and their failure is printed apart
known_miss() {
    grep -E "^greedy/$1[[:space:]]" "$root/tests/known_misses.txt" 2>/dev/null | cut -f2-
}

verdict() {
    local line=$1 name reason
    name=$(echo "$line" | sed -E 's/^(PASS|FAIL) ([a-z_]+).*/\2/')
    reason=$(known_miss "$name")
    case $line in
        PASS*)
            passed=$((passed + 1))
            if [ -n "$reason" ]; then
                echo "$line (listed as a known miss: take it off tests/known_misses.txt)"
            else
                echo "$line"
            fi
            ;;
        *)
            if [ -n "$reason" ]; then
                missed=$((missed + 1))
                echo "MISS ${line#FAIL } [listed: $reason]"
            else
                failed=$((failed + 1))
                echo "$line"
            fi
            ;;
    esac
}

finish() {
    if [ "$missed" -gt 0 ]; then
        echo "listed misses: $missed"
    fi
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

openroad_run() {
    timeout "${GREEDY_TEST_TIMEOUT:-900}" openroad -no_init -no_splash -exit "$@"
}

if [ ! -f "$start" ]; then
    verdict "FAIL setup: no development block at $start (make devblock)"
    finish
fi
for tool in openroad python3; do
    command -v $tool > /dev/null || { verdict "FAIL setup: $tool not found"; finish; }
done

rm -rf "$build"
mkdir -p "$build/logs" "$build/timing"
began=$SECONDS

# Replay's flop edge case shares nothing with the rest, so it runs beside the fixture
bash "$here/edge.sh" "$build/edge" > "$build/logs/edge.log" 2>&1 &
edge_job=$!

# Start inputs, extraction and measurement of both corners
"$root/tests/layout/gcd_inputs.sh" "$build/start"
RECOUP_INPUTS=$build/start/inputs.tcl RECOUP_ODB=$start RECOUP_OUT=$build/start/spef \
    openroad_run "$root/tcl/extract.tcl" > "$build/logs/extract_start.log" 2>&1
jobs=()
for corner in WC BC; do
    GREEDY_TEST_INPUTS=$build/start/inputs.tcl GREEDY_TEST_CORNER=$corner GREEDY_TEST_OUT=$build/measure/$corner \
        GREEDY_TEST_SPEF_DIR=$build/start/spef GREEDY_TEST_SDC=$cases/base.sdc GREEDY_TEST_CLOCK_PORT=clk \
        openroad_run "$here/measure.tcl" > "$build/logs/measure_$corner.log" 2>&1 &
    jobs+=($!)
done
wait "${jobs[@]}"
for corner in WC BC; do
    if ! grep -q "^measure: done" "$build/logs/measure_$corner.log"; then
        verdict "FAIL setup: measurement at $corner failed, see $build/logs/measure_$corner.log"
        wait $edge_job
        finish
    fi
done

# Plan, edits and the fixture's own inputs
period=$(sed -n 's/^create_clock .*-period \([0-9.]*\) .*/\1/p' "$cases/base.sdc")
if ! python3 "$here/plan.py" --measure "$build/measure" --period "$period" --out "$build/fixture" \
        > "$build/logs/plan.log" 2>&1; then
    verdict "FAIL setup: $(tail -n 1 "$build/logs/plan.log")"
    wait $edge_job
    finish
fi
GREEDY_TEST_INPUTS=$build/start/inputs.tcl GREEDY_TEST_EDITS=$build/fixture/edits.tsv GREEDY_TEST_OUT=$build/fixture \
    openroad_run "$here/apply.tcl" > "$build/logs/apply.log" 2>&1
if [ ! -f "$build/fixture/fixture.odb" ]; then
    verdict "FAIL setup: the fixture was not written, see $build/logs/apply.log"
    wait $edge_job
    finish
fi
START_ODB=$build/fixture/fixture.odb "$root/tests/layout/gcd_inputs.sh" "$build/fixture"
sed -i "s|^netlist .*|netlist $build/fixture/fixture.v|" "$build/fixture/inputs.tcl"
RECOUP_INPUTS=$build/fixture/inputs.tcl RECOUP_ODB=$build/fixture/fixture.odb RECOUP_OUT=$build/fixture/spef \
    openroad_run "$root/tcl/extract.tcl" > "$build/logs/extract_fixture.log" 2>&1

# One inputs file a run, each with its own modes: the clean start in two modes, and one
# start each failing setup, hold or a min-delay bound
for run in clean setup hold delay; do
    mkdir -p "$build/$run"
    {
        grep -v '^mode ' "$build/fixture/inputs.tcl"
        cat "$build/fixture/inputs_${run/delay/clean}.tcl"
        for mode in func test; do
            if [ -f "$build/fixture/${mode}_$run.sdc" ]; then
                echo "mode $mode $cases/base.sdc $build/fixture/${mode}_$run.sdc"
            fi
        done
    } > "$build/$run/inputs.tcl"
done
echo "    fixture ready in $((SECONDS - began)) s"

# The planted start timed on its own, with every planted bound of a mode in one session
python3 -c "import json, sys; print('\n'.join(sorted({b['endpoint'] for b in json.load(open(sys.argv[1]))['facts']['bounds']})))" \
    "$build/fixture/expect.json" > "$build/fixture/endpoints.txt"
timing() {
    local name=$1 db=$2 spef_dir=$3 corner=$4
    shift 4
    GREEDY_TEST_INPUTS=$build/fixture/inputs.tcl GREEDY_TEST_CORNER=$corner GREEDY_TEST_DB=$db \
        GREEDY_TEST_SPEF=$spef_dir/$corner.spef GREEDY_TEST_SDCS="$cases/base.sdc $*" \
        GREEDY_TEST_ENDPOINTS=$build/fixture/endpoints.txt GREEDY_TEST_OUT=$build/timing/$name.tsv \
        openroad_run "$here/timing.tcl" > "$build/logs/timing_$name.log" 2>&1
}
planted="$build/fixture/func_clean.sdc $build/fixture/func_setup.sdc $build/fixture/func_hold.sdc"
jobs=()
for corner in WC BC; do
    timing start_func_$corner "$build/fixture/fixture.odb" "$build/fixture/spef" $corner $planted &
    jobs+=($!)
done
wait "${jobs[@]}"
timing start_test_BC "$build/fixture/fixture.odb" "$build/fixture/spef" BC "$build/fixture/test_clean.sdc"

# greedy_until RUN PATTERN COUNT: runs the script on the run's inputs in a process group of its
# own and stops it once its log holds COUNT lines matching PATTERN. Returns 1 when the script
# ended before that.
greedy_until() {
    local run=$1 pattern=$2 count=$3 job group second
    setsid "$root/flow/greedy.sh" --inputs "$build/$run/inputs.tcl" --out "$build/$run/run" --threads "$threads" \
        --rc "$FLOW_HOME/platforms/asap7/setRC.tcl" > "$build/logs/greedy_$run.log" 2>&1 &
    job=$!
    group=$(ps -o pgid= $job | tr -d ' ')
    for second in $(seq "${GREEDY_TEST_TIMEOUT:-900}"); do
        if [ "$(grep -cE "$pattern" "$build/logs/greedy_$run.log")" -ge "$count" ]; then
            kill -- -"$group" 2> /dev/null
            wait $job 2> /dev/null
            echo "    greedy.sh on the $run start stopped as planned after $second s"
            return 0
        fi
        kill -0 $job 2> /dev/null || break
        sleep 1
    done
    if kill -0 $job 2> /dev/null; then
        echo "greedy: error: still running after $second s, stopped" >> "$build/logs/greedy_$run.log"
    fi
    kill -- -"$group" 2> /dev/null
    wait $job 2> /dev/null
    echo "    greedy.sh on the $run start ended early: $(grep -m1 'error' "$build/logs/greedy_$run.log")"
    return 1
}

# A start failing a min-delay bound needs only its scene sessions; the clean and failing setup
# starts need the walk; the start failing hold goes through replay, repair and extraction
if greedy_until delay '^greedy: scene ' 2; then
    verdict "PASS failing_path_delay: every scene timed a start failing a min-delay bound"
else
    verdict "FAIL failing_path_delay: $(grep -m1 'error' "$build/logs/greedy_delay.log" || tail -n 1 "$build/logs/greedy_delay.log")"
fi
greedy_until clean '^greedy: walk: [0-9]+ changes in ' 1
greedy_until setup '^greedy: walk: [0-9]+ changes in ' 1
greedy_began=$SECONDS
"$root/flow/greedy.sh" --inputs "$build/hold/inputs.tcl" --out "$build/hold/run" --threads "$threads" \
    --rc "$FLOW_HOME/platforms/asap7/setRC.tcl" > "$build/logs/greedy_hold.log" 2>&1
status=$?
echo "    greedy.sh on the hold start: exit $status in $((SECONDS - greedy_began)) s, $(tail -n 1 "$build/logs/greedy_hold.log")"
if [ -f "$build/hold/run/repaired/result.odb" ]; then
    timing repaired_func_BC "$build/hold/run/repaired/result.odb" "$build/hold/run/repaired/spef" BC \
        "$build/fixture/func_hold.sdc"
fi

python3 "$here/check.py" --fixture "$build/fixture" --timing "$build/timing" --controls \
    --run clean="$build/clean/run" setup="$build/setup/run" hold="$build/hold/run" > "$build/logs/check.log" 2>&1
while read -r line; do
    verdict "$line"
done < <(grep -E '^(PASS|FAIL) ' "$build/logs/check.log")
grep -q '^checked [0-9]* cases$' "$build/logs/check.log" || verdict "FAIL check: check.py stopped, see $build/logs/check.log"

wait $edge_job
while read -r line; do
    verdict "$line"
done < <(grep -E '^(PASS|FAIL) ' "$build/logs/edge.log")
grep -qE '^(PASS|FAIL) ' "$build/logs/edge.log" || verdict "FAIL replay_flop_edge: the case wrote no verdict, see $build/logs/edge.log"

# Unit order of the scene and repair sessions on the IHP development block
bash "$here/units.sh" "$build/units" > "$build/logs/units.log" 2>&1
while read -r line; do
    verdict "$line"
done < <(grep -E '^(PASS|FAIL) ' "$build/logs/units.log")
for name in units_ihp units_ihp_control; do
    grep -qE "^(PASS|FAIL) $name:" "$build/logs/units.log" || verdict "FAIL $name: the case wrote no verdict, see $build/logs/units.log"
done

# Setup repair on the routed start, which fails setup at the slow corner under its own SDC
bash "$here/routed_repair.sh" "$build/start" "$build/routed_repair" > "$build/logs/routed_repair.log" 2>&1
while read -r line; do
    verdict "$line"
done < <(grep -E '^(PASS|FAIL) ' "$build/logs/routed_repair.log")
for name in routed_repair routed_repair_control; do
    grep -qE "^(PASS|FAIL) $name:" "$build/logs/routed_repair.log" \
        || verdict "FAIL $name: the case wrote no verdict, see $build/logs/routed_repair.log"
done
echo "    $((SECONDS - began)) s in all"
finish
