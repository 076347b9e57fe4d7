#!/usr/bin/env bash
# Stock ORFS run of a test block in a work folder named by the content of its inputs
#
# usage: stock_flow.sh CASE_DIR full|reduced [--where | --stages [WORK] | report | ORFS target ...]
# The case's flow/flow.sh sets STOCK_BLOCK, STOCK_TOP, STOCK_PLATFORM and STOCK_SIZE_VAR, and may set
# STOCK_DONT_USE and STOCK_SYNTH_DONT_USE (given on make's command line) and STOCK_RTL_DIR.
set -euo pipefail

usage="usage: flow.sh full|reduced [--where | --stages [WORK] | report | ORFS target ...]"
case_dir=$(cd "${1:?$usage}" && pwd)
shift
size=${1:-}
case $size in
    full | reduced) shift ;;
    *) echo "$usage" >&2; exit 2 ;;
esac
: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}"
: "${STOCK_BLOCK:?}" "${STOCK_TOP:?}" "${STOCK_PLATFORM:?}" "${STOCK_SIZE_VAR:?}"

flow_dir=$case_dir/flow
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
rtl_dir=${STOCK_RTL_DIR:-$case_dir/rtl}
nickname=${STOCK_BLOCK}_$size

# Flow inputs: everything in the case's flow folder but the report and the documents
flow_files=()
for file in "$flow_dir"/flow.sh "$flow_dir"/*.mk "$flow_dir"/*.sdc "$flow_dir"/*.tcl; do
    [[ -f $file && $(basename "$file") != report.tcl ]] && flow_files+=("$file")
done
rtl_files=()
for file in "$rtl_dir"/*.sv; do
    [[ -f $file ]] && rtl_files+=("$file")
done
if [[ ${#rtl_files[@]} -eq 0 ]]; then
    echo "flow.sh: no RTL in $rtl_dir" >&2
    exit 1
fi

# The first stage that reads each flow file: 1 synthesis, 2 floorplan, 3 placement, 4 clock tree,
# 5 global route and after. A file not listed counts from synthesis.
stage_of() {
    case $1 in
        dont_touch.tcl | macros.tcl | arrays.tcl | post_pdn.tcl | pdn.tcl | tracks.tcl | fastroute.tcl | tapcell.tcl | layer_rc.tcl) echo 2 ;;
        pre_gpl.tcl | post_gpl.tcl) echo 3 ;;
        pre_cts.tcl | post_cts.tcl) echo 4 ;;
        pre_grt.tcl | post_grt.tcl | pre_drt.tcl | post_drt.tcl) echo 5 ;;
        *) echo 1 ;;
    esac
}

# Content hash of the tools, the flow scripts and the inputs that stages 1 to $2 read, of the RTL
# and flow files in folders $3 and $4. Stage 5 covers every input and names the work folder.
tools_hash=$( {
    openroad -version
    yosys -V
    cat "$FLOW_HOME"/scripts/*.tcl "$FLOW_HOME"/scripts/*.mk "$FLOW_HOME"/Makefile \
        "$FLOW_HOME/platforms/$STOCK_PLATFORM/config.mk" | sha256sum
} | sha256sum)
inputs_hash() {
    local upto=$2 file
    {
        echo "size $1"
        for file in "$3"/*.sv; do
            [[ -f $file ]] && echo "$(basename "$file") $(sha256sum < "$file")"
        done
        # Of this script, only the lines that give ORFS its command count
        echo "stock_flow.sh $(sed -n '/^orfs=(/,/)$/p' "${BASH_SOURCE[0]}" | sha256sum)"
        # Comment lines and blank lines of the settings and scripts do not count
        for file in "$4"/flow.sh "$4"/*.mk "$4"/*.sdc "$4"/*.tcl; do
            [[ -f $file && $(basename "$file") != report.tcl ]] || continue
            (($(stage_of "$(basename "$file")") <= upto)) || continue
            echo "$(basename "$file") $(grep -Ev '^[[:space:]]*(#|$)' "$file" | sha256sum)"
        done
        echo "tools $tools_hash"
    } | sha256sum | cut -c1-12
}
hash=$(inputs_hash "$size" 5 "$rtl_dir" "$flow_dir")
work=$root/build/$STOCK_BLOCK/$size/$hash

if [[ ${1:-} == --where ]]; then
    echo "$work"
    exit 0
fi
if [[ ${1:-} == --stages ]]; then
    from_rtl=$rtl_dir from_flow=$flow_dir
    if [[ -n ${2:-} ]]; then
        [[ -d $2/src/flow ]] || { echo "flow.sh: $2 has no src/flow" >&2; exit 1; }
        from_rtl=$2/src/rtl from_flow=$2/src/flow
    fi
    for level in 1 2 3 4 5; do
        echo "$level $(inputs_hash "$size" "$level" "$from_rtl" "$from_flow")"
    done
    exit 0
fi

# Run-time copy of the inputs, made once for each hash so that make sees stable dates
mkdir -p "$root/build/$STOCK_BLOCK/$size"
if [[ ! -d $work/src ]]; then
    staging=$(mktemp -d "$root/build/$STOCK_BLOCK/.staging.XXXXXX")
    mkdir -p "$staging/rtl" "$staging/flow"
    cp -p "${rtl_files[@]}" "$staging/rtl/"
    cp -p "${flow_files[@]}" "$staging/flow/"
    mkdir -p "$work"
    mv "$staging" "$work/src"
fi
ln -sfn "$hash" "$root/build/$STOCK_BLOCK/$size/current"

exec 9> "$work/lock"
if ! flock -n 9; then
    echo "flow.sh: another run holds $work" >&2
    exit 1
fi

# A new work folder takes the finished stages of another folder of the same size whose inputs to
# those stages have the same content. Each folder lists its stage hashes in the file stages.
results_of() { echo "$1/results/$STOCK_PLATFORM/$nickname/base"; }
stage_result=(x 1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb)
if [[ ! -f $work/stages ]]; then
    for level in 1 2 3 4; do
        echo "$level $(inputs_hash "$size" "$level" "$work/src/rtl" "$work/src/flow")"
    done > "$work/stages.tmp"
    best=0 from=
    if [[ ! -e $(results_of "$work")/1_synth.odb ]]; then
        for other in "$root/build/$STOCK_BLOCK/$size"/*/stages; do
            [[ -f $other && $other != "$work/stages" ]] || continue
            other=$(dirname "$other")
            for level in 4 3 2 1; do
                ((level > best)) || break
                if grep -qx "$level $(sed -n "s/^$level //p" "$work/stages.tmp")" "$other/stages" &&
                    [[ -f $(results_of "$other")/${stage_result[$level]} ]]; then
                    best=$level from=$other
                    break
                fi
            done
        done
    fi
    if ((best > 0)); then
        echo "flow.sh: stages 1 to $best taken from $from, whose inputs to them match"
        copied=()
        for kind in results logs reports; do
            src_dir=$from/$kind/$STOCK_PLATFORM/$nickname/base
            dst_dir=$work/$kind/$STOCK_PLATFORM/$nickname/base
            mkdir -p "$dst_dir"
            for file in "$src_dir"/*; do
                name=$(basename "$file")
                [[ -f $file ]] || continue
                if [[ $name =~ ^([0-9])_ ]]; then
                    ((BASH_REMATCH[1] <= best)) || continue
                elif [[ ! $name =~ ^(clock_period.txt|mem.json|synth_.*)$ ]]; then
                    continue
                fi
                cp -p "$file" "$dst_dir/"
                copied+=("$dst_dir/$name")
            done
        done
        # Run-time copies that the settings write (the FEC's SRAM views) keep their dates, or make
        # would take every stage as older than them
        [[ -d $from/lib ]] && cp -rp "$from/lib" "$work/"
        mkdir -p "$work/objects/$STOCK_PLATFORM/$nickname"
        cp -rp "$from/objects/$STOCK_PLATFORM/$nickname/base" "$work/objects/$STOCK_PLATFORM/$nickname/"
        # make compares dates: date the copies after the inputs, in their original order
        ls -1tr --time-style=full-iso "${copied[@]}" | while read -r file; do touch "$file"; done
        echo "taken from $from up to stage $best" > "$work/reused"
    fi
    mv "$work/stages.tmp" "$work/stages"
fi

orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$work/src/flow/config.mk"
      WORK_HOME="$work" FLOW_VARIANT=base "$STOCK_SIZE_VAR=$size" NUM_CORES="${NUM_CORES:-4}")
dont_use=()
[[ -n ${STOCK_DONT_USE:-} ]] && dont_use=(DONT_USE_CELLS="$STOCK_DONT_USE")
synth_dont_use=("${dont_use[@]}")
[[ -n ${STOCK_SYNTH_DONT_USE:-} ]] && synth_dont_use=(DONT_USE_CELLS="$STOCK_SYNTH_DONT_USE")

if [[ ${1:-} == report ]]; then
    results=$(results_of "$work")
    [[ -f $results/6_final.odb && -f $results/6_final.spef ]] || {
        echo "flow.sh: $results has no finished run to report" >&2
        exit 1
    }
    rm -rf "$work/report"
    mkdir -p "$work/report"
    pids=()
    for mode in ${STOCK_MODES:-func ref}; do
        for corner in ${STOCK_CORNERS:-slow fast}; do
            STOCK_MODE=$mode STOCK_CORNER=$corner STOCK_REPORT="$work/report/$mode-$corner.txt" \
                "${orfs[@]}" "${dont_use[@]}" run RUN_SCRIPT="$flow_dir/report.tcl" \
                RUN_LOG_NAME_STEM="report_${mode}_$corner" > "$work/report/$mode-$corner.log" 2>&1 &
            pids+=($!)
        done
    done
    failed=0
    for pid in "${pids[@]}"; do
        wait "$pid" || failed=1
    done
    # make's tee hides openroad's exit status, so a session counts only if it wrote its last line
    for file in "$work"/report/*-*.log; do
        file=${file%.log}.txt
        if ! grep -qx 'complete 1' "$file" 2> /dev/null; then
            echo "flow.sh: the report $(basename "$file") did not finish, see ${file%.txt}.log" >&2
            failed=1
        fi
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
"${orfs[@]}" "${synth_dont_use[@]}" synth
"${orfs[@]}" "${dont_use[@]}" "${targets[@]}"
