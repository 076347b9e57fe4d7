#!/usr/bin/env bash
# Tests of the recoup command and its OpenROAD sessions on the small routed block

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/badinput
work=${RECOUP_TEST_WORK:-$root/build/tcl-timing/tests}
block=${RECOUP_TEST_BLOCK:-$root/build/devblock/results/asap7/gcd/base}
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
rcx=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/rcx_patterns.rules
recoup=$root/bin/recoup
passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1: $2"; failed=$((failed + 1)); }

# A missing block or kit is a failure, not a skip.
for file in "$block/6_final.odb" "$block/6_final.v" "$block/6_final.sdc" "$block/6_final.spef" \
            "$block/4_cts.odb" "$rcx"; do
    if [ ! -r "$file" ]; then
        fail setup "missing $file"
        echo "$passed passed, $failed failed"
        exit 1
    fi
done

rm -rf "$work"
mkdir -p "$work"

libs() {
    local corner=$1 skip=${2:-none} family vt
    for vt in LVT RVT SLVT; do
        for family in AO INVBUF OA SEQ SIMPLE; do
            [ "$family" = "$skip" ] && continue
            ls "$nldm"/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib* | grep -v 250407 | head -1
        done
    done | tr '\n' ' '
}
slow_libs=$(libs SS)
typical_libs=$(libs TT)
fast_libs=$(libs FF)
slow_no_invbuf=$(libs SS INVBUF)

expand() {
    sed -e "s#@BLOCK@#$block#g" -e "s#@NLDM@#$nldm#g" -e "s#@RCX@#$rcx#g" -e "s#@WORK@#$work#g" \
        -e "s#@SLOW_LIBS_NO_INVBUF@#$slow_no_invbuf#g" -e "s#@SLOW_LIBS@#$slow_libs#g" \
        -e "s#@TYPICAL_LIBS@#$typical_libs#g" -e "s#@FAST_LIBS@#$fast_libs#g" "$1" > "$2"
}

# Broken inputs made at test time from the routed block
sed -E '0,/\.A\(([^)]*)\)/s//.A(reset)/' "$block/6_final.v" > "$work/mismatch.v"
awk '/^\*D_NET/ { $3 = $3 * 2 } /^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 }
     cap && $1 ~ /^[0-9]+$/ { $NF = $NF * 2 } { print }' "$block/6_final.spef" > "$work/scaled.spef"
cp "$cases/bad.sdc" "$work/bad.sdc"
# A technology LEF under a name that no kit has
cp "$nldm/../../lef/asap7_tech_1x_201209.lef" "$work/other_tech.lef"

# The two runs with the stand-in engine take most of the suite's time. They start here and run
# beside the input checks, and their results are read further down.
standin=$root/tests/cases/standin
expand "$cases/good.tcl" "$work/standin.tcl"
printf 'scene_jobs 3\nthreads 1\nmax_passes 2\n' > "$work/standin.settings"
RECOUP_ENGINE=$root/tests/tcl/stand_in_engine.tcl RECOUP_STANDIN_CHANGES=$standin/gcd_changes.txt \
    RECOUP_STANDIN_SETTLE=$standin/settle_repair.txt \
    "$recoup" run --inputs "$work/standin.tcl" --settings "$work/standin.settings" --out "$work/standin" \
    > "$work/standin.log" 2>&1 &
standin_job=$!
printf 'scene_jobs 3\nthreads 1\nmax_passes 1\nmax_reroutes 2\n' > "$work/fallback.settings"
RECOUP_ENGINE=$root/tests/tcl/stand_in_engine.tcl RECOUP_STANDIN_CHANGES=$standin/gcd_changes.txt \
    RECOUP_STANDIN_SETTLE=$standin/settle_fail.txt \
    "$recoup" run --inputs "$work/standin.tcl" --settings "$work/fallback.settings" --out "$work/fallback" \
    > "$work/fallback.log" 2>&1 &
fallback_job=$!

# Good inputs pass the checks
expand "$cases/good.tcl" "$work/good.tcl"
if "$recoup" check --inputs "$work/good.tcl" > "$work/good.log" 2>&1; then
    pass good_inputs
else
    fail good_inputs "recoup check refused good inputs: $(grep 'recoup: error' "$work/good.log")"
fi

# The owner's own SPEF of the block is accepted
expand "$cases/good_spef.tcl" "$work/good_spef.tcl"
if "$recoup" check --inputs "$work/good_spef.tcl" > "$work/good_spef.log" 2>&1 \
   && grep -q "owner SPEF .* nets differ by more than" "$work/good_spef.log"; then
    pass owner_spef_accepted
else
    fail owner_spef_accepted "$(grep 'recoup: error' "$work/good_spef.log")"
fi

# Every bad input gives one error line, exit status 2 and only error.txt
for template in "$cases"/*.tcl; do
    name=$(basename "$template" .tcl)
    expect=$(sed -n 's/^# expect: //p' "$template")
    [ -z "$expect" ] && continue
    expand "$template" "$work/$name.tcl"
    out=$work/run_$name
    "$recoup" run --inputs "$work/$name.tcl" --settings "$root/etc/recoup.settings" --out "$out" \
        > "$work/$name.stdout" 2> "$work/$name.stderr"
    status=$?
    line=$(grep '^recoup: error: ' "$work/$name.stderr")
    if [ $status -ne 2 ]; then
        fail "$name" "exit status $status, expected 2 ($line)"
    elif [ "$(echo "$line" | wc -l)" -ne 1 ] || ! echo "$line" | grep -Eq -- "$expect"; then
        fail "$name" "message '$line' does not match '$expect'"
    elif [ "$(ls -A "$out")" != "error.txt" ]; then
        fail "$name" "run folder holds $(ls -A "$out" | tr '\n' ' ')"
    elif [ "$(cat "$out/error.txt")" != "$line" ]; then
        fail "$name" "error.txt differs from the printed line"
    else
        pass "$name"
    fi
done

# A run folder that is not empty is refused and left alone
mkdir -p "$work/busy"
echo keep > "$work/busy/notes.txt"
"$recoup" run --inputs "$work/good.tcl" --out "$work/busy" > /dev/null 2> "$work/busy.stderr"
status=$?
if [ $status -eq 2 ] && grep -q "must be empty or absent" "$work/busy.stderr" \
   && [ "$(ls -A "$work/busy")" = "notes.txt" ]; then
    pass busy_run_folder
else
    fail busy_run_folder "exit status $status, folder holds $(ls -A "$work/busy" | tr '\n' ' ')"
fi

# A change list with a bad checksum is refused naming its line
"$recoup" replay --inputs "$work/good.tcl" --changes "$cases/bad_checksum.txt" --out "$work/replay" \
    > /dev/null 2> "$work/replay.stderr"
status=$?
line=$(grep '^recoup: error: ' "$work/replay.stderr")
if [ $status -ne 2 ]; then
    fail bad_checksum "exit status $status, expected 2 ($line)"
elif ! echo "$line" | grep -Eq "line 2.*checksum"; then
    fail bad_checksum "message '$line' does not name line 2 and the checksum"
elif [ -e "$work/replay" ] && [ -n "$(ls -A "$work/replay")" ]; then
    fail bad_checksum "output folder holds $(ls -A "$work/replay" | tr '\n' ' ')"
else
    pass bad_checksum
fi

# A thread count below one is bad input, refused before anything is written
"$recoup" replay --inputs "$work/good.tcl" --changes "$cases/bad_checksum.txt" --out "$work/replay_threads" \
    --threads 0 > /dev/null 2> "$work/replay_threads.stderr"
status=$?
line=$(grep '^recoup: error: ' "$work/replay_threads.stderr")
if [ $status -ne 2 ] || ! echo "$line" | grep -q -- "--threads takes a whole number"; then
    fail replay_threads "exit status $status, message '$line'"
elif [ -e "$work/replay_threads" ]; then
    fail replay_threads "output folder $work/replay_threads was made"
else
    pass replay_threads
fi

# A change list that cannot be read is bad input: exit 2, nothing written
"$recoup" replay --inputs "$work/good.tcl" --changes "$work/no_such_list.txt" --out "$work/replay_missing" \
    > /dev/null 2> "$work/replay_missing.stderr"
status=$?
if [ $status -eq 2 ] && grep -q "cannot be read" "$work/replay_missing.stderr" && [ ! -e "$work/replay_missing" ]; then
    pass missing_change_list
else
    fail missing_change_list "exit status $status, output folder $([ -e "$work/replay_missing" ] && echo left || echo absent)"
fi

# Buffer removal is timed on the joined RC networks
if RECOUP_TEST_DB=$block/6_final.odb RECOUP_TEST_SPEF=$block/6_final.spef \
   RECOUP_TEST_SDC=$block/6_final.sdc RECOUP_TEST_LIBS="$slow_libs" RECOUP_TEST_OUT=$work/merge \
   openroad -no_init -no_splash -exit "$root/tests/tcl/merge_test.tcl" > "$work/merge.log" 2>&1 \
   && grep -q "^ok: merged wire delay matches" "$work/merge.log"; then
    pass merged_parasitics
else
    fail merged_parasitics "$(grep -E '^(FAIL|Error)' "$work/merge.log" | head -1)"
fi

# Cells that only load a clock net are exported as clock network
if RECOUP_TEST_DB=$block/6_final.odb RECOUP_TEST_SDC=$block/6_final.sdc RECOUP_TEST_LIBS="$slow_libs" \
   RECOUP_TEST_OUT=$work/clock_load \
   openroad -no_init -no_splash -exit "$root/tests/tcl/clock_load_test.tcl" > "$work/clock_load.log" 2>&1 \
   && [ "$(grep -c '^ok: ' "$work/clock_load.log")" -eq 6 ]; then
    pass clock_dummy_load
else
    fail clock_dummy_load "$(grep -E '^(FAIL|Error)' "$work/clock_load.log" | head -1)"
fi

# The pass loop end to end with the stand-in engine and a fixed change list. Its
# first settle round undoes a swap and takes another cell to a faster variant in
# place, and reports nothing left failing, so the list is timed once more and that
# version is written. candidates.tsv must show the faster variant as settling's.
wait $standin_job
status=$?
missing=""
for file in snap/0/cells.tsv snap/0/nets.tsv snap/1/scene_func_WC/timing.tsv pass/0/changes.txt \
            settle/1/snap/scene_func_WC/endpoints.tsv result/changes.txt result/netlist.v \
            result/result.def result/result.odb result/report.txt result/candidates.tsv; do
    [ -s "$work/standin/$file" ] || missing="$missing $file"
done
changes() { grep -v '^#' "$1" | sort; }
if [ $status -ne 0 ] || [ -n "$missing" ]; then
    fail standin_run "exit status $status, missing:$missing ($(grep 'recoup: error' "$work/standin.log"))"
elif [ "$(changes "$work/standin/result/changes.txt")" != "$(changes "$standin/settle_faster.txt")" ]; then
    fail standin_run "result/changes.txt is not the list timed in settle round 1"
elif ! grep -qx "Written: settle round 1 on reroute 0 with 2 swaps in place" "$work/standin/result/report.txt"; then
    fail standin_run "report does not name settle round 1 as written"
elif ! grep -qP '^_279_\tINVx1_ASAP7_75t_R\tswap\tINVx1_ASAP7_75t_SL\tapplied\tsettle\t' \
        "$work/standin/result/candidates.tsv" \
     || ! grep -qP '^_280_\t[^\t]*\tswap\t[^\t]*\tundone\tsettle\t' "$work/standin/result/candidates.tsv"; then
    fail standin_run "candidates.tsv does not show settling's faster swap of _279_ and its undoing of _280_"
else
    pass standin_run
fi

# No settled version meets every bar: the start is written with an empty list.
# Round 0 repairs in place, round 1 restores the removal (second reroute) and
# round 2, the last, still fails.
run=$work/fallback
wait $fallback_job
status=$?
RECOUP_TEST_DB=$block/6_final.odb RECOUP_TEST_OUT=$work/fallback_start \
    openroad -no_init -no_splash -exit "$root/tests/tcl/block_dump.tcl" > "$work/fallback_start.log" 2>&1
RECOUP_TEST_DB=$run/result/result.odb RECOUP_TEST_OUT=$work/fallback_result \
    openroad -no_init -no_splash -exit "$root/tests/tcl/block_dump.tcl" > "$work/fallback_result.log" 2>&1
report=$run/result/report.txt
first=$(sed -n 3p "$run/settle/2/failing.tsv" 2>/dev/null | cut -f1-3 | tr '\t' ' ')
problem=""
for file in settle/2/failing.tsv reroute/1/result.odb result/changes.txt result/result.def result/netlist.v \
            result/report.txt; do
    [ -s "$run/$file" ] || problem="$problem missing $file;"
done
for file in fallback_start fallback_result; do
    grep -q '^ok: ' "$work/$file.log" || problem="$problem $file dump failed;"
done
[ $status -eq 1 ] || problem="$problem exit status $status, expected 1 ($(grep 'recoup: error' "$work/fallback.log"));"
[ -z "$(grep -v '^#' "$run/result/changes.txt" 2>/dev/null)" ] || problem="$problem result/changes.txt is not empty;"
[ "$(sed -n 2p "$run/result/changes.txt" 2>/dev/null)" = "# start $(tr '\t' ' ' < "$run/start.txt" 2>/dev/null)" ] \
    || problem="$problem result/changes.txt does not name the start;"
cmp -s "$work/fallback_start.cells" "$work/fallback_result.cells" \
    || problem="$problem masters or placement differ from the start;"
cmp -s "$work/fallback_start.def" "$run/result/result.def" || problem="$problem result.def differs from the start's;"
cmp -s "$work/fallback_start.v" "$run/result/netlist.v" || problem="$problem netlist.v differs from the start's;"
for line in "Written: the start, unchanged, because no settled version met every bar" \
            "No settled version met every bar, so the start was written in their place:" \
            "  settle round 0 on reroute 0: setup 1 repaired in place" \
            "  settle round 1 on reroute 0 with 1 swap in place: setup 2 still failing" \
            "  settle round 2 on reroute 1: setup 2 still failing"; do
    grep -qxF -- "$line" "$report" 2>/dev/null || problem="$problem report lacks '$line';"
done
if [ -z "$first" ] || ! grep -qF -- "    $first slack" "$report" 2>/dev/null; then
    problem="$problem report does not name the first failing endpoint '$first';"
fi
if [ -z "$problem" ]; then
    pass fallback_to_start
else
    fail fallback_to_start "$problem"
fi

# Version
if [ "$("$recoup" --version 2>&1)" = "recoup 1.0" ] \
   && "$recoup" 2>&1 | grep -q 'usage: .*recoup --version'; then
    pass version
else
    fail version "got '$("$recoup" --version 2>&1)'"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
