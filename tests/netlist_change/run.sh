#!/usr/bin/env bash
# Structural change count on the hand-made netlists, and its refusals of bad input
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/netlist_change
scratch=${NETLIST_CHANGE_SCRATCH:-$root/build/netlist-change/tests}
count=("python3" "$root/flow/netlist_change.py" --liberty "$cases/cells.lib")
passed=0
failed=0
rm -rf "$scratch"
mkdir -p "$scratch"

verdict() {
    local name=$1 ok=$2 detail=$3
    if [ "$ok" = 1 ]; then
        echo "PASS  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: $detail"
        failed=$((failed + 1))
    fi
}

# expect_count NAME OLD NEW OLD_ONLY NEW_ONLY runs the count and checks its figures
expect_count() {
    local name=$1 old=$2 new=$3 old_only=$4 new_only=$5
    local log=$scratch/$name.log got
    if ! "${count[@]}" "$old" "$new" >"$log" 2>&1; then
        verdict "$name" 0 "exit status $?, see $log"
        return
    fi
    got="$(awk '$1 == "old" && $2 == "only" { print $3 }' "$log") $(awk '$1 == "new" && $2 == "only" { print $3 }' "$log") $(awk '$1 == "changed" { print $2 }' "$log")"
    if [ "$got" = "$old_only $new_only $((old_only + new_only))" ]; then
        verdict "$name" 1 ""
    else
        verdict "$name" 0 "old only, new only, changed read '$got', expected '$old_only $new_only $((old_only + new_only))'"
    fi
}

# edited NAME SOURCE COPY: the edit that made COPY must have changed something
edited() {
    if cmp -s "$2" "$3"; then
        verdict "$1" 0 "$(basename "$3") is the same as $(basename "$2")"
        return 1
    fi
}

# expect_refusal NAME OLD NEW: a netlist the count cannot read must stop it with exit status 2 and no count
expect_refusal() {
    local name=$1 old=$2 new=$3
    local log=$scratch/$name.log status
    "${count[@]}" "$old" "$new" >"$log" 2>&1
    status=$?
    if [ $status -ne 2 ]; then
        verdict "$name" 0 "exit status $status, expected 2"
    elif grep -q '^changed' "$log"; then
        verdict "$name" 0 "printed a count"
    else
        verdict "$name" 1 ""
    fi
}

# The hand count: the NOR2 made a NAND2 and the INVx1 behind it, whose cone
# changed, on the old side; the NAND2, that INVx1 and the added AND2 on the new
expect_count hand-made "$cases/old.v" "$cases/new.v" 2 3

# By simulation, the flag register's D and port y have another function, fed
# by the NOR2 and INVx1 and by the BUFx2 before the change, and by the NAND2,
# INVx1, BUFx2 and AND2 after it
if grep -q '^endpoints .* 2 with another function' "$scratch/hand-made.log" &&
    grep -q '^fanin  *3 old and 4 new' "$scratch/hand-made.log"; then
    verdict hand-made-endpoints 1 ""
else
    verdict hand-made-endpoints 0 "$(grep -E '^(endpoints|fanin)' "$scratch/hand-made.log" | xargs)"
fi
expect_count identical "$cases/old.v" "$cases/old.v" 0 0

# Every net and every instance without a name renamed, the instances shuffled
python3 "$root/tests/netlist_change/scramble.py" "$cases/old.v" "$scratch/renamed.v" 1
edited renamed "$cases/old.v" "$scratch/renamed.v" && expect_count renamed "$cases/old.v" "$scratch/renamed.v" 0 0
python3 "$root/tests/netlist_change/scramble.py" "$cases/new.v" "$scratch/renamed_new.v" 2
edited renamed-hand-made "$cases/new.v" "$scratch/renamed_new.v" &&
    expect_count renamed-hand-made "$cases/old.v" "$scratch/renamed_new.v" 2 3

# A register of another master is a changed register. A NAND2 at another
# drive strength keeps its function and matches. A1 and B of an AO21 do not
# swap, so that AO21 changes.
sed 's/DFFHQNx1 \\r_carry/DFFHQNx2 \\r_carry/' "$cases/old.v" >"$scratch/register.v"
expect_count register-master "$cases/old.v" "$scratch/register.v" 1 1
sed 's/NAND2x1 _10_/NAND2x2 _10_/' "$cases/old.v" >"$scratch/drive.v"
edited drive-strength "$cases/old.v" "$scratch/drive.v" && expect_count drive-strength "$cases/old.v" "$scratch/drive.v" 0 0
grep -q '1 of them at another drive strength' "$scratch/drive-strength.log" ||
    verdict drive-strength-noted 0 "the resized NAND2 is not reported"
awk '/AO21x1 _13_/ { swap = 1 } swap && /\.A1\(/ { sub(/\.A1\(_02_\)/, ".A1(_01_)") }
     swap && /\.B\(/ { sub(/\.B\(_01_\)/, ".B(_02_)"); swap = 0 } { print }' "$cases/old.v" >"$scratch/swapped.v"
expect_count swapped-pins "$cases/old.v" "$scratch/swapped.v" 1 1

# Bad input
sed '/^  assign y/i\  always @(posedge clk) z <= d;' "$cases/old.v" >"$scratch/unparsed.v"
expect_refusal unparsed-line "$cases/old.v" "$scratch/unparsed.v"
head -n -3 "$cases/old.v" >"$scratch/truncated.v"
expect_refusal truncated "$cases/old.v" "$scratch/truncated.v"
sed 's/\.Y(_01_)/.Y(_00_)/' "$cases/old.v" >"$scratch/two_drivers.v"
expect_refusal two-drivers "$cases/old.v" "$scratch/two_drivers.v"
sed 's/\.A(_00_)/.A(_99_)/' "$cases/old.v" >"$scratch/undeclared.v"
expect_refusal undeclared-net "$cases/old.v" "$scratch/undeclared.v"
sed 's/\.B(ab\[1\])/.C(ab[1])/' "$cases/old.v" >"$scratch/unknown_pin.v"
expect_refusal unknown-pin "$cases/old.v" "$scratch/unknown_pin.v"
sed 's/\[1:0\] ab/[2:0] ab/' "$cases/old.v" >"$scratch/ports.v"
expect_refusal other-ports "$cases/old.v" "$scratch/ports.v"
sed 's/XOR2x1 _12_/XOR3x1 _12_/' "$cases/old.v" >"$scratch/unknown_master.v"
expect_refusal unknown-master "$cases/old.v" "$scratch/unknown_master.v"
expect_refusal missing-file "$cases/old.v" "$scratch/absent.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
