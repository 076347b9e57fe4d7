#!/usr/bin/env bash
# ECO netlist and its gate-level proof on the hand-made netlists, and what each refuses
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/netlist_change
drop=$root/tests/cases/fft/drop
scratch=${NETLIST_ECO_SCRATCH:-$root/build/netlist-eco/tests}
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

# The proof reads combinational cells by their functions and takes the flip-flops as black boxes
awk '/^}/ { inside = 0 } /^  cell \(/ { box = ($0 ~ /DFF/) }
     { if (!inside || !box) print > logic; if (!inside || box) print > boxes }
     /^library/ { inside = 1 }' logic="$scratch/logic.lib" boxes="$scratch/boxes.lib" "$cases/cells.lib"

# eco NAME OLD NEW: ECO netlist of NEW on OLD into $scratch/NAME
eco() {
    python3 "$drop/eco.py" "$2" "$3" --liberty "$cases/cells.lib" --out "$scratch/$1.v" \
        --pairs "$scratch/$1.pairs" --points "$scratch/$1.points" > "$scratch/$1.log" 2>&1
}

# prove NAME GOLD GATE PAIRS POINTS
prove() {
    python3 "$drop/prove.py" "$2" "$3" --pairs "$4" --points "$5" --work "$scratch/$1" \
        --logic "$scratch/logic.lib" --boxes "$scratch/boxes.lib" > "$scratch/$1.log" 2>&1
}

# The hand-made change: the flag register's D and port y change. Four cells of the new netlist come
# in (NAND2, INVx1, BUFx2, AND2) and three frozen cells go (NOR2, INVx1, BUFx2).
if eco hand-made "$cases/old.v" "$cases/new.v"; then
    figures=$(awk '$1 == "changed" || $1 == "copied" || $1 == "swept" { printf "%s ", $2 }' "$scratch/hand-made.log")
    if [ "$figures" = "2 4 3 " ]; then
        verdict eco-hand-made 1 ""
    else
        verdict eco-hand-made 0 "changed, copied, swept read '$figures', expected '2 4 3'"
    fi
else
    verdict eco-hand-made 0 "exit status $?, see $scratch/hand-made.log"
fi

# Every frozen line outside the swept cells, the rewired D pin and the assign of y stays as it was
removed=$(diff "$cases/old.v" "$scratch/hand-made.v" | grep -c '^<')
if [ "$removed" = 17 ]; then
    verdict eco-keeps-frozen 1 ""
else
    verdict eco-keeps-frozen 0 "$removed frozen lines changed or removed, expected 17"
fi

# The structural count sees the cells copied and swept, less the copied BUFx2, which buffers the same
# register as the swept one and so matches it
python3 "$root/flow/netlist_change.py" "$cases/old.v" "$scratch/hand-made.v" --liberty "$cases/cells.lib" \
    > "$scratch/count.log" 2>&1
if grep -q '^changed  *5 ' "$scratch/count.log"; then
    verdict eco-count 1 ""
else
    verdict eco-count 0 "$(grep '^changed' "$scratch/count.log" || echo 'no count')"
fi

if prove proof "$cases/new.v" "$scratch/hand-made.v" "$scratch/hand-made.pairs" "$scratch/hand-made.points" &&
    grep -q ' 0 unproven' "$scratch/proof.log"; then
    verdict proof 1 ""
else
    verdict proof 0 "see $scratch/proof.log"
fi

# The frozen netlist itself is not the new one: its two changed endpoints stay unproven
: > "$scratch/none.points"
prove proof-frozen "$cases/new.v" "$cases/old.v" "$scratch/hand-made.pairs" "$scratch/none.points"
status=$?
if [ $status = 1 ] && grep -q '2 unproven' "$scratch/proof-frozen.log"; then
    verdict proof-fails-on-frozen 1 ""
else
    verdict proof-fails-on-frozen 0 "exit status $status, see $scratch/proof-frozen.log"
fi

# A wrong ECO: the copied NAND2 made a NOR2
sed 's/^  NAND2x1 eco_/  NOR2x1 eco_/' "$scratch/hand-made.v" > "$scratch/wrong.v"
if cmp -s "$scratch/hand-made.v" "$scratch/wrong.v"; then
    verdict proof-fails-on-wrong-eco 0 "the edit changed nothing"
else
    prove proof-wrong "$cases/new.v" "$scratch/wrong.v" "$scratch/hand-made.pairs" "$scratch/hand-made.points"
    status=$?
    [ $status = 1 ] && verdict proof-fails-on-wrong-eco 1 "" ||
        verdict proof-fails-on-wrong-eco 0 "exit status $status, see $scratch/proof-wrong.log"
fi

# A wrong cut point, the NAND2 output paired with the XOR2 output, is left unproven and dropped,
# and the proof passes without it
printf '_50_\t_02_\n' > "$scratch/wrong.points"
prove proof-wrong-point "$cases/new.v" "$scratch/hand-made.v" "$scratch/hand-made.pairs" "$scratch/wrong.points"
status=$?
if [ $status = 0 ] && grep -q '^round 1: .* 1 unproven' "$scratch/proof-wrong-point.log" &&
    grep -q '1 dropped' "$scratch/proof-wrong-point.log"; then
    verdict proof-drops-wrong-point 1 ""
else
    verdict proof-drops-wrong-point 0 "exit status $status, see $scratch/proof-wrong-point.log"
fi

# Each side numbers its cells on its own, so the gate name that a pair gives a gold flop can belong
# to another gold cell: here the AO22 takes the name _19_ that the pair gives flop _30_
sed 's/^  AO22x1 _31_ (/  AO22x1 _19_ (/' "$cases/new.v" > "$scratch/name_taken.v"
if cmp -s "$cases/new.v" "$scratch/name_taken.v"; then
    verdict proof-name-taken 0 "the edit changed nothing"
else
    prove proof-name-taken "$scratch/name_taken.v" "$scratch/hand-made.v" "$scratch/hand-made.pairs" \
        "$scratch/hand-made.points"
    status=$?
    if [ $status = 0 ] && grep -q ' 0 unproven' "$scratch/proof-name-taken.log"; then
        verdict proof-name-taken 1 ""
    else
        verdict proof-name-taken 0 "exit status $status, see $scratch/proof-name-taken.log"
    fi
fi

# A pairing file that names a register the gold netlist lacks
printf '_99_\t_19_\n' > "$scratch/bad.pairs"
prove proof-bad-pairs "$cases/new.v" "$scratch/hand-made.v" "$scratch/bad.pairs" "$scratch/hand-made.points"
status=$?
[ $status = 2 ] && verdict proof-refuses-bad-pairs 1 "" ||
    verdict proof-refuses-bad-pairs 0 "exit status $status, expected 2"

# No change: the ECO netlist is the frozen one, byte for byte
if eco identical "$cases/old.v" "$cases/old.v" && cmp -s "$cases/old.v" "$scratch/identical.v"; then
    verdict eco-identical 1 ""
else
    verdict eco-identical 0 "see $scratch/identical.log"
fi

# A register on one side only is a change the script does not make
sed 's/r_flag\$_DFF_P_/r_alarm$_DFF_P_/' "$cases/new.v" > "$scratch/other_register.v"
eco other-register "$cases/old.v" "$scratch/other_register.v"
status=$?
[ $status = 2 ] && verdict eco-refuses-other-register 1 "" ||
    verdict eco-refuses-other-register 0 "exit status $status, expected 2"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
