#!/bin/bash
# Compare recoup's extraction of every corner with signoff's, file for file
#
# usage: parasitics.sh KIT INPUTS SYNTH_NETLIST SIGNOFF_DIR OUT [TCL_DIR]
#
# signoff runs into SIGNOFF_DIR unless a report is there already, so a second
# call can compare another copy of the layer with the same parasitics.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
usage="usage: parasitics.sh KIT INPUTS SYNTH_NETLIST SIGNOFF_DIR OUT [TCL_DIR]"
kit=${1:?$usage}
inputs=${2:?$usage}
synth=${3:?$usage}
signoff_dir=${4:?$usage}
out=${5:?$usage}
tcl_dir=${6:-$root/tcl}
status=0

field() { awk -v key="$1" '$1 == key { print $2; exit }' "$inputs"; }
design=$(field design)
database=$(field odb)
sdc=$(awk '$1 == "mode" { print $3; exit }' "$inputs")
if [ -z "$design" ] || [ -z "$database" ] || [ -z "$sdc" ]; then
    echo "FAIL setup: $inputs gives no design, odb or mode"
    exit 1
fi

# The judge's parasitics, from signoff's own extraction of the kit's corners
if [ ! -f "$signoff_dir/report.json" ]; then
    mkdir -p "$signoff_dir"
    cat >"$signoff_dir/design.json" <<EOF
{"top": "$design", "files": ["$synth"], "inc": [], "clocks": [],
 "bench": null, "spec": null, "model": null, "macros": [], "flow": null, "goal": null,
 "lineage": {"kind": "own", "documents": []}}
EOF
    cat >"$signoff_dir/block.toml" <<EOF
kind = "block"
kit = "$kit"
cells = 500
name = "parasitics-$kit"
design = "$signoff_dir/design.json"

[[mode]]
name = "func"
sdc = ["$sdc"]

[files]
synth = "$synth"
odb = "$database"
EOF
    (cd "$root" && timeout 900 signoff run "$signoff_dir/block.toml" --only parasitics \
        --out "$signoff_dir/out" -j 1) >"$signoff_dir/signoff.log" 2>&1
    cp "$signoff_dir/out/report.json" "$signoff_dir/report.json" 2>/dev/null
fi

# recoup's parasitics of the same database
rm -rf "$out"
mkdir -p "$out"
RECOUP_INPUTS=$inputs RECOUP_ODB=$database RECOUP_OUT=$out/spef \
    timeout 900 openroad -no_init -no_splash -exit "$tcl_dir/extract.tcl" >"$out/extract.log" 2>&1
extract_status=$?

# Each corner with rules against signoff's corner of the same role. The date
# line is the only one allowed to differ.
corners=$(awk '$1 == "rcx" { print $2 }' "$inputs")
for corner in $corners; do
    role=$(awk -v name="$corner" '$1 == "corner" && $2 == name { print $3 }' "$inputs")
    case $role in
        slow) pattern='(^|_)(ss|slow|wc)(_|$)' ;;
        fast) pattern='(^|_)(ff|fast|bc)(_|$)' ;;
        *) pattern='(^|_)(tt|typ|tc)(_|$)' ;;
    esac
    theirs=$(ls "$signoff_dir"/out/parasitics/*.spef 2>/dev/null | while read -r file; do
        basename "$file" .spef | grep -qiE "$pattern" && echo "$file"; done)
    ours=$out/spef/$corner.spef
    if [ $extract_status -ne 0 ] || [ ! -s "$ours" ]; then
        echo "FAIL parasitics_${kit}_$corner: recoup's extraction exit $extract_status, see $out/extract.log"
        status=1
    elif [ "$(echo "$theirs" | grep -c .)" -ne 1 ]; then
        echo "FAIL parasitics_${kit}_$corner: no single $role SPEF from signoff, see $signoff_dir/signoff.log"
        status=1
    elif ! grep -q '^\*D_NET' "$theirs"; then
        echo "FAIL parasitics_${kit}_$corner: signoff's $(basename "$theirs") holds no net"
        status=1
    elif ! diff <(grep -v '^\*DATE ' "$ours") <(grep -v '^\*DATE ' "$theirs") >"$out/$corner.diff"; then
        echo "FAIL parasitics_${kit}_$corner: differs from signoff's $(basename "$theirs") in" \
            "$(grep -c '^[<>]' "$out/$corner.diff") lines, first $(grep -m 1 '^[<>]' "$out/$corner.diff")"
        status=1
    else
        echo "PASS parasitics_${kit}_$corner: equal to signoff's $(basename "$theirs"), $(grep -c '^\*D_NET' "$ours") nets"
    fi
done
if [ -z "$corners" ]; then
    echo "FAIL parasitics_$kit: $inputs gives no rcx"
    status=1
fi
exit $status
