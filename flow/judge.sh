#!/usr/bin/env bash
# Judge a recoup result against its start and null run, in fresh processes
#
# usage: flow/judge.sh --config signoff/NAME.toml --start START.odb --start-netlist START.v
#            --result RESULT.odb --null NULL.odb --leakage-pct N --out FOLDER
#            [--baseline FIGURES_DIR] [--dont-touch "PATTERN ..."] [-j CORES]
#            [--define NAME=VALUE ...] [--leave-out CHECK=REASON ...] [--parallel N]
#
# The signoff configuration takes the database judged as [vars] odb, its GDS as gds, the start
# database as start_odb and the start netlist as start_netlist. The judge streams each GDS itself.
# signoff writes each database's netlist itself, and equivalence is proved against the start netlist.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)

config="" start="" start_netlist="" result="" null=""
leakage_pct="" baseline="" dont_touch="" out="" cores=3 parallel=3
defines=()
left_out=()
while [ $# -gt 0 ]; do
    case $1 in
        --config) config=$2 ;;
        --start) start=$2 ;;
        --start-netlist) start_netlist=$2 ;;
        --result) result=$2 ;;
        --null) null=$2 ;;
        --leakage-pct) leakage_pct=$2 ;;
        --baseline) baseline=$2 ;;
        --dont-touch) dont_touch=$2 ;;
        --out) out=$2 ;;
        -j) cores=$2 ;;
        --define) defines+=(-D "$2") ;;
        --leave-out) left_out+=("$2") ;;
        --parallel) parallel=$2 ;;
        *) echo "judge: unknown option $1" >&2; exit 2 ;;
    esac
    shift 2
done
for name in config start start_netlist result null leakage_pct out; do
    if [ -z "${!name}" ]; then
        echo "judge: --${name//_/-} is required" >&2
        exit 2
    fi
done
for file in "$config" "$start" "$start_netlist" "$result" "$null"; do
    if [ ! -s "$file" ]; then
        echo "judge: missing or empty file $file" >&2
        exit 2
    fi
done

if [ -n "$baseline" ] && [ ! -d "$baseline" ]; then
    echo "judge: --baseline $baseline is not a folder of figures" >&2
    exit 2
fi

case $parallel in
    1 | 2 | 3) ;;
    *) echo "judge: --parallel takes 1, 2 or 3, not $parallel" >&2; exit 2 ;;
esac

# signoff takes paths from the project's root
absolute() { (cd "$(dirname "$1")" && echo "$(pwd)/$(basename "$1")"); }
start=$(absolute "$start")
start_netlist=$(absolute "$start_netlist")
result=$(absolute "$result")
null=$(absolute "$null")
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out"/start "$out"/result "$out"/null "$out"/wires.tsv "$out"/bars.tsv
failed=0

# GDS, signoff and our own figures, for each database, the three side by side
judge_one() {
    local run=$1 database=$2
    local folder=$out/$run
    local unread=0
    mkdir -p "$folder"

    # With no GDS, signoff's drc and lvs cannot run and fail in the table too
    "$here/stream_gds.sh" "$database" "$folder/gds/$run.gds" >"$folder/stream.log" 2>&1 || {
        echo "judge: no GDS of the $run, see $folder/stream.log" >&2
        unread=1
    }

    (cd "$root" && signoff run "$config" --only "$checks" --out "$folder/signoff" -j "$cores" \
        -D odb="$database" -D gds="$folder/gds/$run.gds" -D start_odb="$start" -D start_netlist="$start_netlist" \
        "${defines[@]}") >"$folder/signoff.log" 2>&1
    local status=$?
    if [ $status -gt 1 ] || [ ! -s "$folder/signoff/report.json" ]; then
        echo "judge: signoff could not run on the $run (exit $status), see $folder/signoff.log" >&2
        return 1
    fi

    jq -r '"# recoup signoff 1",
        (.checks | to_entries[] | .key as $check |
            ([$check, "*", .value.status, ""] | @tsv),
            ((.value.items // [])[] | [$check, .name, .status, (.text // "" | gsub("[\t\n]"; " "))] | @tsv),
            ((.value.notes // []) | to_entries[] | [$check, "note/\(.key + 1)", "note", (.value | gsub("[\t\n]"; " "))] | @tsv)),
        (.figures | to_entries[] | ["figure", .key, "value", (.value | tostring)] | @tsv),
        "# end"' "$folder/signoff/report.json" >"$folder/signoff.tsv" || return 1

    # signoff names how many DRC windows it checked, not which; they are found from its window files
    if [ -d "$folder/signoff/drc" ]; then
        python3 "$here/stream_gds.py" drc "$folder/gds/$run.gds" "$folder/signoff/drc" \
            --out "$folder/drc.tsv" >"$folder/drc.log" 2>&1 || {
            echo "judge: DRC windows and markers of the $run unread, see $folder/drc.log" >&2
            unread=1
        }
    fi

    # signoff names only the first few nets that break an antenna rule, so its report is read net by net
    if [ -f "$folder/signoff/antenna/antenna.log" ]; then
        python3 "$here/antenna_table.py" "$folder/signoff/antenna" --out "$folder/antenna.tsv" \
            >"$folder/antenna.log" 2>&1 || {
            echo "judge: antenna report of the $run unread, see $folder/antenna.log" >&2
            unread=1
        }
    fi

    "$here/measure.sh" "$folder/signoff" "$folder/figures" "$cores" >"$folder/figures.log" 2>&1 || {
        echo "judge: measuring the $run failed, see $folder/figures.log" >&2
        return 1
    }
    return $unread
}

for entry in "${left_out[@]}"; do
    case ${entry%%=*} in
        drc | lvs | grid | macros | antenna) ;;
        *) echo "judge: --leave-out takes drc, lvs, grid, macros or antenna, not ${entry%%=*}" >&2; exit 2 ;;
    esac
    if [ "${entry#*=}" = "$entry" ] || [ -z "${entry#*=}" ]; then
        echo "judge: --leave-out $entry gives no reason" >&2
        exit 2
    fi
done

# A deck check left out is written in the bars table with its reason, never passed
checks=timing,placement,routing,logic
compare_options=()
for check in drc lvs grid macros antenna; do
    reason=""
    for entry in "${left_out[@]}"; do
        [ "${entry%%=*}" = "$check" ] && reason=${entry#*=}
    done
    if [ -n "$reason" ]; then
        compare_options+=(--left-out "$check=$reason")
    else
        checks+=,$check
    fi
done

# At full size each database takes several GB in signoff, so a busy machine judges fewer at a time
jobs_started=()
for run in start result null; do
    if [ ${#jobs_started[@]} -ge "$parallel" ]; then
        wait "${jobs_started[0]}" || failed=1
        jobs_started=("${jobs_started[@]:1}")
    fi
    echo "judge: signoff and figures of the $run (${!run})"
    judge_one "$run" "${!run}" &
    jobs_started+=($!)
done
for job in "${jobs_started[@]}"; do
    wait "$job" || failed=1
done
for run in start result null; do
    tail -n 1 "$out/$run/signoff.log" 2>/dev/null
done

# Clock nets as the start's timing sees them, in any mode
awk -F'\t' '$1 == "clock_net" { print $2 }' "$out"/start/figures/*/*/figures.tsv 2>/dev/null \
    | sort -u >"$out/clock_nets.txt"
echo "judge: clock and dont-touch wires"
WIRES_START=$start WIRES_RESULT=$result WIRES_CLOCK_NETS=$out/clock_nets.txt WIRES_DONT_TOUCH=$dont_touch \
    WIRES_OUT=$out/wires.tsv timeout 3600 openroad -no_splash -no_init -exit "$here/wires.tcl" \
    >"$out/wires.log" 2>&1 || {
    echo "judge: wire comparison failed, see $out/wires.log" >&2
    failed=1
}

echo
baseline_option=()
if [ -n "$baseline" ]; then
    baseline_option=(--baseline "$baseline")
fi
tclsh "$here/compare.tcl" "$out" --leakage-pct "$leakage_pct" "${baseline_option[@]}" "${compare_options[@]}" \
    || failed=1
if [ $failed -ne 0 ]; then
    echo "JUDGE FAIL (table in $out/bars.tsv)"
    exit 1
fi
echo "JUDGE PASS (table in $out/bars.tsv)"
