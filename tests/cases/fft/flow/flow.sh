#!/usr/bin/env bash
# Stock ORFS run of fft_top in a work folder named by the content of its inputs
set -euo pipefail

usage="usage: flow.sh full|reduced [--where | report | ORFS target ...]"
size=${1:-}
case $size in
    full | reduced) shift ;;
    *) echo "$usage" >&2; exit 2 ;;
esac
: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}"

flow_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
case_dir=$(dirname "$flow_dir")
root=$(cd "$case_dir/../../.." && pwd)
rtl_dir=${FFT_RTL_DIR:-$case_dir/rtl}

# Flow inputs: everything here but the report
flow_files=("$flow_dir/flow.sh")
for file in "$flow_dir"/*.mk "$flow_dir"/*.sdc "$flow_dir"/*.tcl; do
    [[ $(basename "$file") == report.tcl ]] || flow_files+=("$file")
done
rtl_files=()
for file in "$rtl_dir"/*.sv; do
    [[ -f $file ]] && rtl_files+=("$file")
done
if [[ ${#rtl_files[@]} -eq 0 ]]; then
    echo "flow.sh: no RTL in $rtl_dir" >&2
    exit 1
fi

# Content hash of the inputs, the tools and the flow scripts
hash=$( {
    echo "size $size"
    for file in "${rtl_files[@]}" "${flow_files[@]}"; do
        echo "$(basename "$file") $(sha256sum < "$file")"
    done
    openroad -version
    yosys -V
    cat "$FLOW_HOME"/scripts/*.tcl "$FLOW_HOME"/scripts/*.mk "$FLOW_HOME"/Makefile \
        "$FLOW_HOME"/platforms/asap7/config.mk | sha256sum
} | sha256sum | cut -c1-12)
work=$root/build/fft/$size/$hash

if [[ ${1:-} == --where ]]; then
    echo "$work"
    exit 0
fi

# Run-time copy of the inputs, made once for each hash so that make sees stable dates
if [[ ! -d $work/src ]]; then
    staging=$(mktemp -d "$root/build/fft/.staging.XXXXXX")
    mkdir -p "$staging/rtl" "$staging/flow"
    cp -p "${rtl_files[@]}" "$staging/rtl/"
    cp -p "${flow_files[@]}" "$staging/flow/"
    mkdir -p "$work"
    mv "$staging" "$work/src"
fi
ln -sfn "$hash" "$root/build/fft/$size/current"

exec 9> "$work/lock"
if ! flock -n 9; then
    echo "flow.sh: another run holds $work" >&2
    exit 1
fi

orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$work/src/flow/config.mk"
      WORK_HOME="$work" FLOW_VARIANT=base FFT_SIZE="$size" NUM_CORES="${NUM_CORES:-4}")

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no scan twin.
# The array cells stand FIRM in abutted rows, and a wider size would overlap its neighbour (DPL-0033), so
# their masters keep x1 and change only their threshold voltage. Synthesis also bars RVT and SLVT, to map
# to LVT alone while every flavour stays open to repair and recovery.
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DHLx2* DHLx3* DLLx2* DLLx3*'
synth_dont_use="$dont_use *_ASAP7_75t_R *_ASAP7_75t_SL"

if [[ ${1:-} == report ]]; then
    results=$work/results/asap7/fft_$size/base
    [[ -f $results/6_final.odb && -f $results/6_final.spef ]] || {
        echo "flow.sh: $results has no finished run to report" >&2
        exit 1
    }
    rm -rf "$work/report"
    mkdir -p "$work/report"
    pids=()
    for mode in func ref; do
        for corner in slow fast; do
            FFT_MODE=$mode FFT_CORNER=$corner FFT_REPORT="$work/report/$mode-$corner.txt" \
                "${orfs[@]}" DONT_USE_CELLS="$dont_use" run RUN_SCRIPT="$flow_dir/report.tcl" \
                RUN_LOG_NAME_STEM="report_${mode}_$corner" > "$work/report/$mode-$corner.log" 2>&1 &
            pids+=($!)
        done
    done
    failed=0
    for pid in "${pids[@]}"; do
        wait "$pid" || failed=1
    done
    # make's tee hides openroad's exit status, so a session counts only if it wrote its last line
    for mode in func ref; do
        for corner in slow fast; do
            if ! grep -qx 'complete 1' "$work/report/$mode-$corner.txt" 2> /dev/null; then
                echo "flow.sh: the $mode $corner report did not finish, see $work/report/$mode-$corner.log" >&2
                failed=1
            fi
        done
    done
    for file in "$work"/report/*-*.txt; do
        echo "== $(basename "$file" .txt)"
        cat "$file"
    done
    exit $failed
fi

targets=("$@")
[[ ${#targets[@]} -gt 0 ]] || targets=(finish)
echo "flow.sh: $size in $work"
"${orfs[@]}" DONT_USE_CELLS="$synth_dont_use" synth
"${orfs[@]}" DONT_USE_CELLS="$dont_use" "${targets[@]}"
