#!/bin/bash
# End to end on a test block: stock start, recoup, null run and judge
# usage: tests/e2e/run.sh [fft|fec] [reduced|full]   (a size alone means the FFT)
set -euo pipefail
cd "$(dirname "$0")/../.."
block=fft
case ${1:-} in
    fft | fec) block=$1; shift ;;
esac
size=${1:-reduced}
case $size in
    reduced | full) ;;
    *) echo "usage: tests/e2e/run.sh [fft|fec] [reduced|full]" >&2; exit 2 ;;
esac
cores=${E2E_CORES:-8}
baseline=${E2E_BASELINE:-}
if [ -n "$baseline" ] && [ ! -d "$baseline" ]; then
    echo "e2e: E2E_BASELINE $baseline is not a folder of figures" >&2
    exit 2
fi

# Block settings. The FFT bar is 25% less leakage; on IHP, where only size and count can move, it is
# below the start and below the greedy baseline.
case $block in
    fft)
        out=build/e2e/$size
        platform=asap7
        leakage_pct=25
        ;;
    fec)
        out=build/e2e/fec-$size
        platform=ihp-sg13g2
        leakage_pct=0
        ;;
esac
upper=${block^^}
if [ "$size" = full ]; then
    make "$block-start" "${upper}_FULL_CORES=$cores"
    design=tests/cases/$block/design.json
else
    make "$block-start-reduced" "${upper}_REDUCED_CORES=$cores"
    design=tests/cases/$block/flow/reduced.json
fi
work=$(tests/cases/$block/flow/flow.sh "$size" --where)
start=$work/results/$platform/${block}_$size/base

rm -rf "$out"
tests/cases/$block/flow/recoup_inputs.sh "$size" "$out"

# recoup exits 1 when it wrote a result with failures named; the judge decides
status=0
# Threads a session are the machine's matter, so a run-time copy of the settings may raise them
settings=etc/recoup.settings
if [ -n "${E2E_THREADS:-}" ]; then
    settings=$out/recoup.settings
    sed "s/^threads .*/threads             $E2E_THREADS/" etc/recoup.settings >"$settings"
fi
bin/recoup run --inputs "$out/inputs.tcl" --settings "$settings" --out "$out/run" || status=$?
if [ $status -gt 1 ]; then
    echo "e2e: recoup failed with exit $status"
    exit 1
fi
sed -n '1,40p' "$out/run/result/report.txt"

# The null run routes on as many threads as recoup's reroutes did
RECOUP_THREADS=${E2E_THREADS:-${RECOUP_THREADS:-4}} \
    flow/null_run.sh --inputs "$out/inputs.tcl" --run "$out/run" --out "$out/null"

# Three full-size databases in signoff at once ran the machine's 47 GB out of memory: each routing
# rule session takes about 6.7 GB. Two at once fit.
judge_parallel=${E2E_JUDGE_PARALLEL:-3}
[ "$size" = full ] && judge_parallel=${E2E_JUDGE_PARALLEL:-2}

# DRC takes 36 KLayout windows a database, over three minutes of CI on the reduced FFT, so CI
# leaves it to the full-size run. IHP's decks run on the whole die at both sizes.
options=()
if [ "$block" = fft ] && [ "$size" = reduced ]; then
    options+=(--leave-out "drc=run at full size only, to keep CI near twenty minutes")
fi
if [ -n "$baseline" ]; then
    options+=(--baseline "$baseline")
fi
judge_status=0
flow/judge.sh --config "signoff/$block-judge.toml" --define size="$size" --define design="$design" \
    --start "$start/6_final.odb" --start-netlist "$start/1_2_yosys.v" \
    --result "$out/run/result/result.odb" --null "$out/null/result.odb" \
    --leakage-pct "$leakage_pct" --out "$out/judge" -j "$cores" --parallel "$judge_parallel" "${options[@]}" \
    || judge_status=$?
if [ ! -s "$out/judge/bars.tsv" ]; then
    echo "e2e: the judge wrote no bars (exit $judge_status)"
    exit 1
fi
awk -F'\t' '$1 == "leakage" || $1 == "leakage_baseline"' "$out/judge/bars.tsv"

# The tool times the start on its own extraction, and must read what the judge reads
slack_status=0
python3 tests/e2e/start_slack.py --run "$out/run" --table "$out/judge/start/figures/table.tsv" || slack_status=$?
if [ "$size" = full ]; then
    [ $slack_status -eq 0 ] || exit 1
    exit $judge_status
fi
[ $slack_status -eq 0 ] || exit 1

# The leakage bars belong to the full-size block; on the reduced one every other bar must hold
failing=$(awk -F'\t' 'NR > 1 && $1 != "leakage" && $1 != "leakage_baseline" && $6 == "FAIL"' "$out/judge/bars.tsv")
if [ -n "$failing" ]; then
    echo "e2e: bars failing besides leakage:"
    echo "$failing"
    exit 1
fi
echo "e2e: every bar but leakage holds on the reduced block"
