#!/usr/bin/env bash
# Frozen FFT RTL with the netlist drop applied: apply.sh OUT_DIR
set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 OUT_DIR" >&2
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
frozen=$here/../rtl
out=$1

staging=$(mktemp -d)
trap 'rm -rf "$staging"' EXIT
mkdir -p "$staging/rtl/macros"
cp "$frozen"/*.sv "$staging/rtl/"
cp "$frozen"/macros/*.v "$staging/rtl/macros/"

# A hunk that applies only at an offset means the patch was made against other RTL. git apply stands in
# for patch, which the CI image need not have, and outside a repository it works the same way.
if ! (cd "$staging" && git apply -v -p1 "$here/rtl.patch") > "$staging/patch.log" 2>&1 ||
    grep -qiE 'offset|fuzz|reject|error' "$staging/patch.log"; then
    cat "$staging/patch.log" >&2
    echo "apply.sh: rtl.patch does not apply cleanly to $frozen" >&2
    exit 1
fi

# Files are rewritten only when their content changes, and files the drop no longer has are removed,
# so that the flow's content hash of OUT_DIR stays the same from one call to the next
mkdir -p "$out/macros"
for file in "$staging"/rtl/*.sv "$staging"/rtl/macros/*.v; do
    relative=${file#"$staging/rtl/"}
    cmp -s "$file" "$out/$relative" || cp "$file" "$out/$relative"
done
for file in "$out"/*.sv "$out"/macros/*.v; do
    [ -e "$file" ] || continue
    relative=${file#"$out/"}
    [ -e "$staging/rtl/$relative" ] || rm "$file"
done
