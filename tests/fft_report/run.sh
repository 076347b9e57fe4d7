#!/usr/bin/env bash
# The FFT report stops on a finished run whose divider flop lost its dont-touch: run.sh [REPORT_TCL]
set -uo pipefail
: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}"

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_dir=$root/tests/cases/fft/flow
report_script=${1:-$flow_dir/report.tcl}
out=$root/build/fft-report
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

work=$("$flow_dir/flow.sh" reduced --where)
start=$work/results/asap7/fft_reduced/base
for file in 6_final.odb 6_final.spef; do
    if [[ ! -f $start/$file ]]; then
        echo "no $start/$file: the step fft-start-reduced builds it"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
if [[ ! -f $report_script ]]; then
    echo "no report script $report_script"
    echo "0 passed, 1 failed"
    exit 1
fi

# Each case is a work folder of its own holding the start's results, so the report's logs stay out
# of the start's folder
for name in intact cleared; do
    mkdir -p "$out/$name/results/asap7/fft_reduced/base"
    ln -s "$start/6_final.spef" "$out/$name/results/asap7/fft_reduced/base/6_final.spef"
done
ln -s "$start/6_final.odb" "$out/intact/results/asap7/fft_reduced/base/6_final.odb"
if ! IN_ODB=$start/6_final.odb OUT_ODB=$out/cleared/results/asap7/fft_reduced/base/6_final.odb \
    INSTANCE=u_clkdiv.u_flop openroad -no_splash -no_init -exit "$root/tests/fft_report/clear_dont_touch.tcl" \
    >"$out/clear.log" 2>&1; then
    echo "the divider flop's dont-touch could not be cleared:"
    tail -n 5 "$out/clear.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# The same command as flow.sh reduced report, mode func at the slow corner, where the report checks
# the dont-touch cells
dont_use=$(sed -n "s/^dont_use='\(.*\)'$/\1/p" "$flow_dir/flow.sh")
[[ -n $dont_use ]] || { echo "no dont_use line in $flow_dir/flow.sh"; echo "0 passed, 1 failed"; exit 1; }
for name in intact cleared; do
    FFT_MODE=func FFT_CORNER=slow FFT_REPORT=$out/$name/func-slow.txt \
        make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$work/src/flow/config.mk" \
        WORK_HOME="$out/$name" FLOW_VARIANT=base FFT_SIZE=reduced NUM_CORES=1 DONT_USE_CELLS="$dont_use" \
        run RUN_SCRIPT="$report_script" RUN_LOG_NAME_STEM=report_func_slow >"$out/$name/report.log" 2>&1 &
done
wait

# make's tee hides openroad's exit status, so the report's last line and its error are read instead
echo "== intact"
grep -E '^(dont_touch_held|complete) ' "$out/intact/func-slow.txt" 2>/dev/null | sed 's/^/    /'
if grep -qx 'complete 1' "$out/intact/func-slow.txt" 2>/dev/null; then
    echo "ok intact: the report finished"
    passed=$((passed + 1))
else
    echo "FAILED intact: the report did not finish on the start itself, see $out/intact/report.log"
    tail -n 5 "$out/intact/report.log" | sed 's/^/    /'
    failed=$((failed + 1))
fi

echo "== cleared"
grep -E 'report: .*dont-touch' "$out/cleared/report.log" | sed 's/^/    /'
if grep -qx 'complete 1' "$out/cleared/func-slow.txt" 2>/dev/null; then
    echo "FAILED cleared: the report finished although u_clkdiv.u_flop has lost its dont-touch"
    failed=$((failed + 1))
elif grep -q 'report: u_clkdiv.u_flop is missing or has lost its dont-touch' "$out/cleared/report.log"; then
    echo "ok cleared: the report stopped on u_clkdiv.u_flop"
    passed=$((passed + 1))
else
    echo "FAILED cleared: the report stopped, but not on u_clkdiv.u_flop, see $out/cleared/report.log"
    tail -n 5 "$out/cleared/report.log" | sed 's/^/    /'
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
((failed == 0))
