#!/bin/bash
# Plant each active fault of faults.tsv in a copy of the project and run its check
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
table=$root/tests/faults/faults.tsv
work=$root/build/faults
caught=0
missed=0

if [ ! -s "$table" ]; then
    echo "no fault table at $table"
    echo "0 passed, 1 failed"
    exit 1
fi

rm -rf "$work"
mkdir -p "$work"

while IFS=$'\t' read -r id group file line operator before after check status; do
    [ "$id" = "id" ] && continue
    if [ "$status" != "active" ]; then
        echo "skip  $id ($status): $file"
        continue
    fi

    tree=$work/$id/tree
    mkdir -p "$tree/build"
    (cd "$root" && git ls-files -z | xargs -0 cp --parents -t "$tree")
    for kept in devblock fft; do
        [ -e "$root/build/$kept" ] && ln -s "$(readlink -f "$root/build/$kept")" "$tree/build/$kept"
    done

    if ! python3 "$root/tests/faults/plant.py" "$tree/$file" "$line" "$before" "$after" >"$work/$id/plant.log" 2>&1; then
        echo "FAIL  $id: could not plant ($(tail -n 1 "$work/$id/plant.log"))"
        missed=$((missed + 1))
        continue
    fi

    if (cd "$tree" && eval "$check") >"$work/$id/check.log" 2>&1; then
        echo "FAIL  $id: $check passed with $operator '$before' -> '$after' in $file"
        missed=$((missed + 1))
    else
        echo "PASS  $id: caught by $check ($file, $operator)"
        caught=$((caught + 1))
    fi
done <"$table"

echo "$caught passed, $missed failed"
((missed == 0 && caught >= 3))
