#!/bin/bash
# A test block's sources and settings against the checksums taken when its start was accepted
# usage: check_frozen.sh CASE_DIR PATTERN...   (patterns relative to CASE_DIR, e.g. 'rtl/*.sv')
set -uo pipefail
cd "${1:?usage: check_frozen.sh CASE_DIR PATTERN...}" || { echo "0 passed, 1 failed"; exit 1; }
shift

list=frozen.sha256
if [ ! -s $list ]; then
    echo "no checksum list $list"
    echo "0 passed, 1 failed"
    exit 1
fi

# every frozen kind of file must be listed, so a new file cannot slip past the list
unlisted=0
for pattern in "$@"; do
    for file in $pattern; do
        [ -e "$file" ] || continue
        if ! awk '{print $2}' $list | grep -qx "$file"; then
            echo "not in $list: $file"
            unlisted=$((unlisted + 1))
        fi
    done
done

# one line a changed or missing file; sha256sum's closing warnings go to stderr and are not counted
changed=$(sha256sum --quiet -c $list 2>/dev/null | grep -c "FAILED")
sha256sum --quiet -c $list
failed=$((changed + unlisted))
listed=$(grep -c . $list)
echo "$((listed - changed)) passed, $failed failed"
[ $failed -eq 0 ]
