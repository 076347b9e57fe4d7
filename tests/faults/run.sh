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
    for kept in devblock ihpblock fft; do
        [ -e "$root/build/$kept" ] && ln -s "$(readlink -f "$root/build/$kept")" "$1/build/$kept"
    done
}

# Checks run side by side, at most FAULTS_JOBS at once. The layout check takes several minutes
# and opens two OpenROAD sessions of four threads each, so one job for every four cores suits.
limit=${FAULTS_JOBS:-$((($(nproc) + 3) / 4))}
((limit >= 1)) || limit=1
running=0
start_check() {
    while ((running >= limit)); do
        wait -n
        running=$((running - 1))
    done
    ( (cd "$2" && eval "$3") >"$1/check.log" 2>&1; echo $? >"$1/status" ) &
    running=$((running + 1))
}

# Each check must pass on a clean copy, so a check that cannot run is never taken as a catch.
# A check's clean copy is queued just ahead of its first planted one, and a planted check whose
# clean copy fails is judged a miss once both have ended.
declare -A clean_dir=()
count=0
planted=()
while IFS=$'\t' read -r id group file line operator before after check status; do
    [ "$id" = "id" ] && continue
    if [ "$status" != "active" ]; then
        echo "skip  $id ($status): $file"
        continue
    fi

    if [ -z "${clean_dir[$check]:-}" ]; then
        count=$((count + 1))
        dir=$work/clean-$count
        clean_dir[$check]=$dir
        copy_tree "$dir/tree"
        start_check "$dir" "$dir/tree" "$check"
    fi

    tree=$work/$id/tree
    copy_tree "$tree"

    if ! python3 "$root/tests/faults/plant.py" "$tree/$file" "$line" "$before" "$after" >"$work/$id/plant.log" 2>&1; then
        echo "FAIL  $id: could not plant ($(tail -n 1 "$work/$id/plant.log"))"
        missed=$((missed + 1))
        continue
    fi

    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$id" "$file" "$operator" "$before" "$after" "$check" >"$work/$id/fault"
    start_check "$work/$id" "$tree" "$check"
    planted+=("$id")
done <"$table"
wait

declare -A clean=()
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

for id in "${planted[@]}"; do
    IFS=$'\t' read -r _ file operator before after check <"$work/$id/fault"
    if [ "${clean[$check]:-}" != pass ]; then
        echo "FAIL  $id: its check does not pass on a clean copy"
        missed=$((missed + 1))
    elif [ "$(cat "$work/$id/status" 2>/dev/null)" = 0 ]; then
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
