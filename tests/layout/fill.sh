#!/bin/bash
# Layout test of fill after a replay onto the start and a second replay onto that result

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/layout
cases=$root/tests/cases/replay
tcl=${RECOUP_TCL:-$root/tcl}
build=${FILL_BUILD:-$root/build/tcl-layout-fill/tests}
devblock=${DEVBLOCK:-$root/build/devblock}
start=$devblock/results/asap7/gcd/base/6_final.odb
passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1: $2"; failed=$((failed + 1)); }

finish() {
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
}

openroad_run() {
    timeout 1800 openroad -no_init -no_splash -exit "$@"
}

# replay NAME CHANGES [BASE]: runs in $build/NAME, returns the exit status
replay() {
    local out=$build/$1
    rm -rf "$out" "$out.stderr"
    mkdir -p "$out"
    local began=$(date +%s)

    # Replay reopens /dev/stderr for its error line and kills itself after a failed
    # route, so the log is opened for appending to keep that line ahead of the shell's
    RECOUP_INPUTS=$inputs RECOUP_CHANGES=$2 RECOUP_OUT=$out RECOUP_BASE_ODB=$3 \
        openroad_run "$tcl/replay.tcl" > "$out.stdout" 2>> "$out.stderr"
    local status=$?
    local count=$(sed -n 's/^recoup: router violations \([0-9]*\)$/\1/p' "$out.stdout" | tail -1)
    echo "    replay $1: exit $status, $(( $(date +%s) - began )) s, router violations ${count:-none}"
    return $status
}

replay_message() {
    grep -m 1 '^recoup: error' "$build/$1.stderr" || tail -n 3 "$build/$1.stderr" | tr '\n' ' '
}

changes() {
    sed "s/@START@/$2/" "$cases/$1" > "$build/$1"
    echo "$build/$1"
}

# measure NAME ODB: placement check and site count into $build/NAME.check
measure() {
    CHECK_ODB=$2 openroad_run "$here/check_fill.tcl" > "$build/$1.check" 2>&1
    status=$?
    cells=$(grep '^CELLS ' "$build/$1.check")
    sites=$(grep '^SITES ' "$build/$1.check")
    read -r _ total _ fill _ unplaced _ offsite <<< "$cells"
    read -r _ _ doubled _ free _ gap_rows _ rows _ blocked <<< "$sites"
    echo "    $1: cells $total, fill $fill, unplaced $unplaced, off-site $offsite, sites used twice $doubled, free sites $free in $gap_rows of $rows rows, cells in blockages $blocked"
}

placement_message() {
    grep -E '^\[(ERROR|WARNING) DPL|check failed|CHECK_PLACEMENT failed' "$1" | head -n 4 | tr '\n' ' '
}

# check NAME ODB: every row site covered exactly once, placement legal
check() {
    if [ ! -f "$2" ]; then
        fail "$1" "no database $2"
        return
    fi
    measure "$1" "$2"
    local log=$build/$1.check
    if ! grep -q '^DONE$' "$log" || [ -z "$cells" ] || [ -z "$sites" ]; then
        fail "$1" "check did not finish (exit $status): $(tail -n 3 "$log" | tr '\n' ' ')"
    elif ! grep -q '^CHECK_PLACEMENT ok$' "$log"; then
        fail "$1" "check_placement: $(placement_message "$log")"
    elif [ "$unplaced" != "0" ] || [ "$offsite" != "0" ]; then
        fail "$1" "$unplaced unplaced and $offsite off-site cells"
    elif [ "$doubled" != "0" ]; then
        fail "$1" "$doubled sites used by more than one cell"
    elif [ "$blocked" != "0" ]; then
        fail "$1" "$blocked sites under a placement blockage used"
    elif [ "$free" != "0" ]; then
        fail "$1" "$free free sites in $gap_rows rows, first $(grep -m 1 '^GAP ' "$log")"
    else
        pass "$1"
    fi
}

if [ ! -f "$start" ]; then
    fail setup "no development block at $start (make devblock)"
    finish
fi
if ! command -v openroad > /dev/null; then
    fail setup "openroad not found"
    finish
fi
if [ ! -f "$tcl/replay.tcl" ]; then
    fail setup "no replay.tcl in $tcl"
    finish
fi

rm -rf "$build"
mkdir -p "$build"
"$here/gcd_inputs.sh" "$build" "$cases/dont_touch.tcl"
inputs=$build/inputs.tcl
sha=$(sha256sum "$start" | cut -d' ' -f1)

# The stock start is the reference layout
check start "$start"

# A copy of the start with a gap, fill on fill, an off-site fill and an unplaced fill
cat > "$build/spoil.tcl" <<EOF
read_db $start
set block [ord::get_db_block]
set fills {}
foreach inst [\$block getInsts] {
    if {[[\$inst getMaster] getName] eq "FILLER_ASAP7_75t_R"} {
        lappend fills \$inst
    }
}
set master [[lindex \$fills 0] getMaster]
odb::dbInst_destroy [lindex \$fills 0]
foreach {name source shift} [list stacked [lindex \$fills 1] 0 shifted [lindex \$fills 2] 27] {
    set inst [odb::dbInst_create \$block \$master \$name]
    \$inst setOrient [\$source getOrient]
    lassign [\$source getLocation] x y
    \$inst setLocation [expr {\$x + \$shift}] \$y
    \$inst setPlacementStatus PLACED
}
odb::dbInst_create \$block \$master loose
write_db $build/spoiled.odb
EOF
openroad_run "$build/spoil.tcl" > "$build/spoil.stdout" 2>&1
if [ ! -f "$build/spoiled.odb" ]; then
    fail control "cannot write the spoiled copy: $(tail -n 3 "$build/spoil.stdout" | tr '\n' ' ')"
else
    measure control "$build/spoiled.odb"
    if ! grep -q '^DONE$' "$build/control.check" || [ -z "$cells" ] || [ -z "$sites" ]; then
        fail control "check did not finish on the spoiled copy (exit $status)"
    elif grep -q '^CHECK_PLACEMENT ok$' "$build/control.check"; then
        fail control "check_placement passed the spoiled copy"
    elif [ "$unplaced" != "1" ] || [ "$offsite" != "1" ] || [ "$doubled" -lt 1 ] || [ "$free" -lt 1 ]; then
        fail control "spoiled copy not caught: $cells $sites"
    else
        pass control
    fi
fi

# replay_check NAME LIST [BASE]: a replay, onto BASE when given, then the layout check of its result
replay_check() {
    if [ -n "${3:-}" ] && [ ! -f "$3" ]; then
        fail "$1" "no result $3 to start from"
    elif replay "$1" "$2" "${3:-}"; then
        check "$1" "$build/$1/result.odb"
    else
        fail "$1" "replay failed: $(replay_message "$1")"
    fi
}

# Resizes and removals onto the start, so fill is taken out and put back
first=$build/first/result.odb
replay_check first "$(changes resize_remove.txt "$sha")"

# The same list again from the first result, as a settle round with nothing undone
replay_check again "$(changes resize_remove.txt "$sha")" "$first"

# From the first result with a removal undone, one more upsize and two downsizes
replay_check settle "$(changes fill_settle.txt "$sha")" "$first"

# Flops swapped onto the start, then a settle round from that result that undoes every swap and
# keeps one resize. The undone swaps must wait until after the route, as first swaps do: made
# before it, the router rewired the flops' clock pins, and replay stopped on held clock nets that
# differed from the start (seen on the full-size FFT)
replay_check flops "$(changes flop_swap.txt "$sha")"
replay_check flop_restore "$(changes flop_restore.txt "$sha")" "$build/flops/result.odb"

# A start with a hard placement blockage over a run of empty sites, as beside the FEC's SRAMs.
# Refill must leave it empty, since the stock filler placement does and the placement check fails
# a cell under it.
cat > "$build/blockage.tcl" <<EOF
read_db $start
set block [ord::get_db_block]
set rows [dict create]
foreach inst [\$block getInsts] {
    if {[[\$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [\$inst getLocation] x y
        dict lappend rows \$y [list \$x [\$inst getBBox] \$inst]
    }
}
set best {}
set best_width 0
dict for {y fills} \$rows {
    set run {}
    set end -1
    foreach fill [lsort -integer -index 0 \$fills] {
        lassign \$fill x box inst
        if {\$x != \$end} {
            set run {}
        }
        lappend run \$inst
        set end [\$box xMax]
        set width [expr {\$end - [[[lindex \$run 0] getBBox] xMin]}]
        if {\$width > \$best_width} {
            set best \$run
            set best_width \$width
        }
    }
}
set first [[lindex \$best 0] getBBox]
set last [[lindex \$best end] getBBox]
odb::dbBlockage_create \$block [\$first xMin] [\$first yMin] [\$last xMax] [\$last yMax]
foreach inst \$best {
    odb::dbInst_destroy \$inst
}
puts "blockage [llength \$best] fill cells, width \$best_width"
write_db $build/blocked.odb
EOF
openroad_run "$build/blockage.tcl" > "$build/blockage.stdout" 2>&1
if [ ! -f "$build/blocked.odb" ]; then
    fail blockage "cannot write the start with a blockage: $(tail -n 3 "$build/blockage.stdout" | tr '\n' ' ')"
else
    echo "    $(grep '^blockage ' "$build/blockage.stdout")"
    check blockage_start "$build/blocked.odb"
    start_inputs=$inputs
    START_ODB=$build/blocked.odb "$here/gcd_inputs.sh" "$build/blocked" "$cases/dont_touch.tcl"
    inputs=$build/blocked/inputs.tcl
    replay_check blockage "$(changes resize_remove.txt "$(sha256sum "$build/blocked.odb" | cut -d' ' -f1)")"
    inputs=$start_inputs
fi

finish
