#!/usr/bin/env bash
# Judge figures of every mode and corner that a signoff run timed
#
# usage: flow/measure.sh SIGNOFF_OUT FIGURES_DIR [JOBS]
# MEASURE_VT (flavour and master glob pairs) and MEASURE_TIMEOUT (s) are passed on.

set -u
here=$(cd "$(dirname "$0")" && pwd)
usage="usage: measure.sh SIGNOFF_OUT FIGURES_DIR [JOBS]"
signoff_out=${1:?$usage}
figures=${2:?$usage}
jobs=${3:-3}
export MEASURE_TIMEOUT=${MEASURE_TIMEOUT:-3600}
export MEASURE_SCRIPT=$here/measure.tcl

sessions=$(ls "$signoff_out"/timing/*/*/sta.tcl 2>/dev/null)
if [ -z "$sessions" ]; then
    echo "measure: no timing session under $signoff_out/timing" >&2
    exit 1
fi
rm -rf "$figures"
mkdir -p "$figures"

# One openroad session a scene, side by side
run_scene() {
    local scene=$1 session=$2 folder=$3/$1
    mkdir -p "$folder"
    MEASURE_FROM=$session MEASURE_OUT=$folder/figures.tsv \
        timeout "$MEASURE_TIMEOUT" openroad -no_splash -no_init -threads 1 -exit "$MEASURE_SCRIPT" \
        >"$folder/measure.log" 2>&1
    echo $? >"$folder/status"
}
export -f run_scene

for session in $sessions; do
    corner=$(dirname "$session")
    echo "$(basename "$(dirname "$corner")")/$(basename "$corner") $session"
done | xargs -P "$jobs" -L 1 bash -c 'run_scene "$1" "$2" "$0"' "$figures"

# Every scene must have ended with a whole figures file
failed=0
files=()
for session in $sessions; do
    corner=$(dirname "$session")
    scene=$(basename "$(dirname "$corner")")/$(basename "$corner")
    status=$(cat "$figures/$scene/status" 2>/dev/null || echo none)
    if [ "$status" != 0 ] || [ "$(tail -n 1 "$figures/$scene/figures.tsv" 2>/dev/null)" != "# end" ]; then
        echo "measure: $scene failed (exit $status), see $figures/$scene/measure.log" >&2
        grep -m 1 -i "error" "$figures/$scene/measure.log" >&2
        failed=1
        continue
    fi
    role=$(awk -F'\t' '$1 == "scene" && $2 == "role" { print $3 }' "$figures/$scene/figures.tsv")
    case $role in
        slow) rank=1 ;;
        typical) rank=2 ;;
        fast) rank=3 ;;
        *) rank=4 ;;
    esac
    files+=("${scene%%/*} $rank $figures/$scene/figures.tsv")
done
if [ ${#files[@]} -eq 0 ]; then
    exit 1
fi

# One table for the block, a column a scene
printf '%s\n' "${files[@]}" | sort -k1,1 -k2,2n | awk '{ print $3 }' | xargs awk -F'\t' -v OFS='\t' '
    FNR == 1 {
        count = split(FILENAME, part, "/")
        column[++columns] = part[count - 2] "/" part[count - 1]
    }
    $1 == "figure" {
        if (!($2 in seen)) {
            seen[$2] = 1
            row[++rows] = $2
        }
        value[$2, columns] = $3
    }
    END {
        line = "figure"
        for (c = 1; c <= columns; c++) line = line OFS column[c]
        print line
        for (r = 1; r <= rows; r++) {
            line = row[r]
            for (c = 1; c <= columns; c++) line = line OFS ((row[r], c) in value ? value[row[r], c] : "-")
            print line
        }
    }' >"$figures/table.tsv"
column -t -s $'\t' "$figures/table.tsv"
exit $failed
