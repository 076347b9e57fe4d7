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

copy_tree() {
    mkdir -p "$1/build"
    (cd "$root" && git ls-files -z | xargs -0 cp --parents -t "$1")
    for kept in devblock fft; do
        [ -e "$root/build/$kept" ] && ln -s "$(readlink -f "$root/build/$kept")" "$1/build/$kept"
    done
}

# Each check must pass on a clean copy first, so a check that cannot run is never taken as a catch.
# The clean checks run side by side, then the planted ones, each in a tree of its own.
declare -A clean=()
declare -A clean_dir=()
count=0
while IFS=$'\t' read -r id group file line operator before after check status; do
    [ "$id" = "id" ] || [ "$status" != "active" ] || [ -n "${clean_dir[$check]:-}" ] && continue
    count=$((count + 1))
    dir=$work/clean-$count
    clean_dir[$check]=$dir
    copy_tree "$dir/tree"
    ( (cd "$dir/tree" && eval "$check") >"$dir/check.log" 2>&1; echo $? >"$dir/status" ) &
done <"$table"
wait
for check in "${!clean_dir[@]}"; do
    dir=${clean_dir[$check]}
    if [ "$(cat "$dir/status" 2>/dev/null)" = 0 ]; then
        clean[$check]=pass
        echo "clean copy passes: $check"
    else
        clean[$check]=fail
        echo "FAIL  clean copy fails: $check (see $dir/check.log)"
    fi
done

planted=()
while IFS=$'\t' read -r id group file line operator before after check status; do
    [ "$id" = "id" ] && continue
    if [ "$status" != "active" ]; then
        echo "skip  $id ($status): $file"
        continue
    fi

    if [ "${clean[$check]:-}" != pass ]; then
        echo "FAIL  $id: its check does not pass on a clean copy"
        missed=$((missed + 1))
        continue
    fi

    tree=$work/$id/tree
    copy_tree "$tree"

    if ! python3 "$root/tests/faults/plant.py" "$tree/$file" "$line" "$before" "$after" >"$work/$id/plant.log" 2>&1; then
        echo "FAIL  $id: could not plant ($(tail -n 1 "$work/$id/plant.log"))"
        missed=$((missed + 1))
        continue
    fi

    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$id" "$file" "$operator" "$before" "$after" "$check" >"$work/$id/fault"
    ( (cd "$tree" && eval "$check") >"$work/$id/check.log" 2>&1; echo $? >"$work/$id/status" ) &
    planted+=("$id")
done <"$table"
wait

for id in "${planted[@]}"; do
    IFS=$'\t' read -r _ file operator before after check <"$work/$id/fault"
    if [ "$(cat "$work/$id/status" 2>/dev/null)" = 0 ]; then
        echo "FAIL  $id: $check passed with $operator '$before' -> '$after' in $file"
        missed=$((missed + 1))
    elif [ ! -s "$work/$id/status" ]; then
        echo "FAIL  $id: its check left no status"
        missed=$((missed + 1))
    else
        echo "PASS  $id: caught by $check ($file, $operator)"
        caught=$((caught + 1))
    fi
done

echo "$caught passed, $missed failed"
((missed == 0 && caught >= 3))
