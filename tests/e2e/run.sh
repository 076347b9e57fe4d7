#!/bin/bash
# FFT end to end: stock start, recoup, null run and judge (reduced in CI, full by make fft-recoup)
set -euo pipefail
cd "$(dirname "$0")/../.."
size=${1:-reduced}
out=build/e2e/$size
cores=${E2E_CORES:-8}

if [ "$size" = full ]; then
    make fft-start FFT_FULL_CORES="$cores"
    design=tests/cases/fft/design.json
else
    make fft-start-reduced FFT_REDUCED_CORES="$cores"
    design=tests/cases/fft/flow/reduced.json
fi
work=$(tests/cases/fft/flow/flow.sh "$size" --where)
start=$work/results/asap7/fft_$size/base

rm -rf "$out"
tests/cases/fft/flow/recoup_inputs.sh "$size" "$out"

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

# DRC takes 36 KLayout windows a database, over three minutes of CI on the reduced block, so CI
# leaves it to the full-size run
left_out=()
if [ "$size" = reduced ]; then
    left_out=(--leave-out "drc=run at full size only, to keep CI near twenty minutes")
fi
judge_status=0
flow/judge.sh --config signoff/fft-judge.toml --define size="$size" --define design="$design" \
    --start "$start/6_final.odb" --start-netlist "$start/1_2_yosys.v" \
    --result "$out/run/result/result.odb" --null "$out/null/result.odb" \
    --leakage-pct 25 --out "$out/judge" -j "$cores" --parallel "$judge_parallel" "${left_out[@]}" \
    || judge_status=$?
if [ ! -s "$out/judge/bars.tsv" ]; then
    echo "e2e: the judge wrote no bars (exit $judge_status)"
    exit 1
fi
awk -F'\t' '$1 == "leakage"' "$out/judge/bars.tsv"

# The tool times the start on its own extraction, and must read what the judge reads
slack_status=0
python3 tests/e2e/start_slack.py --run "$out/run" --table "$out/judge/start/figures/table.tsv" || slack_status=$?
if [ "$size" = full ]; then
    [ $slack_status -eq 0 ] || exit 1
    exit $judge_status
fi
[ $slack_status -eq 0 ] || exit 1

# The leakage bar belongs to the full-size block; on the reduced one every other bar must hold
failing=$(awk -F'\t' 'NR > 1 && $1 != "leakage" && $6 == "FAIL"' "$out/judge/bars.tsv")
if [ -n "$failing" ]; then
    echo "e2e: bars failing besides leakage:"
    echo "$failing"
    exit 1
fi
echo "e2e: every bar but leakage holds on the reduced block"
