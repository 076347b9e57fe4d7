#!/usr/bin/env bash
# Judge tests: every bar must fail once on a bad input
#
# usage: tests/judge/run.sh [DEVBLOCK_RESULTS]

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
tables=$root/tests/cases/judge/tables/good
scratch=$root/build/judge/tests
devblock=${1:-$root/build/devblock/results/asap7/gcd/base}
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

# Run compare.tcl on a folder and check which bars fail
expect_bars() {
    local name=$1 folder=$2 expected=$3
    tclsh "$root/flow/compare.tcl" "$folder" --leakage-pct 25 >"$folder/compare.log" 2>&1
    local status=$?
    local got
    got=$(awk -F'\t' 'NR > 1 && $6 == "FAIL" { print $1 }' "$folder/bars.tsv" 2>/dev/null | sort -u | xargs)
    if [ "$got" != "$expected" ]; then
        verdict "$name" 0 "failing bars '$got', expected '$expected'"
    elif [ -z "$expected" ] && [ $status -ne 0 ]; then
        verdict "$name" 0 "exit $status with no failing bar"
    elif [ -n "$expected" ] && [ $status -ne 1 ]; then
        verdict "$name" 0 "exit $status, expected 1"
    else
        verdict "$name" 1 ""
    fi
}

# A copy of the good tables with one edit
table_case() {
    local name=$1 expected=$2 edit=$3
    local folder=$scratch/$name
    cp -r "$tables" "$folder"
    (cd "$folder" && eval "$edit")
    expect_bars "$name" "$folder" "$expected"
}

# Tables
result=result/figures/func
table_case good "" ":"
table_case more_leakage "leakage" \
    "sed -i 's/^figure\tleakage_nw\t700.0000/figure\tleakage_nw\t1010.0000/' $result/TT/figures.tsv"
table_case short_of_bar "leakage" \
    "sed -i 's/^figure\tleakage_nw\t700.0000/figure\tleakage_nw\t800.0000/' $result/TT/figures.tsv"
table_case worse_tns "setup_tns" \
    "sed -i -e 's/-11.500/-12.500/' $result/SS/figures.tsv
     sed -i 's/setup_slack_func_SS_ns\tvalue\t-0.0115/setup_slack_func_SS_ns\tvalue\t-0.0125/' result/signoff.tsv"
table_case more_failing "setup_failing" \
    "sed -i -e 's/^setup\tr1\/D\t-11.500/setup\tr1\/D\t-5.000/' -e 's/^setup\tr2\/D\t0.500/setup\tr2\/D\t-0.500/' \
        -e 's/setup_tns_ps\t-11.500/setup_tns_ps\t-5.500/' -e 's/setup_failing\t1/setup_failing\t2/' \
        -e 's/setup_worst_ps\t-11.500/setup_worst_ps\t-5.000/' -e 's/setup_wns_ps\t-11.500/setup_wns_ps\t-5.000/' \
        $result/SS/figures.tsv
     sed -i 's/setup_slack_func_SS_ns\tvalue\t-0.0115/setup_slack_func_SS_ns\tvalue\t-0.005/' result/signoff.tsv"
table_case new_failure "new_setup" \
    "sed -i -e 's/-0.500/-1.200/' $result/FF/figures.tsv
     sed -i 's/setup_slack_func_FF_ns\tvalue\t-0.0005/setup_slack_func_FF_ns\tvalue\t-0.0012/' result/signoff.tsv"
table_case negative_hold "hold" \
    "sed -i -e 's/^figure\thold_failing\t0/hold\tr3\/D\t-0.800\thold\nfigure\thold_failing\t1/' \
        -e 's/hold_wns_ps\t0.000/hold_wns_ps\t-0.800/' $result/FF/figures.tsv"
table_case new_slew "electrical" \
    "sed -i -e 's/^figure\tslew_violations\t2/slew\tu11\/A\t71.000\t70.000\nfigure\tslew_violations\t3/' \
        $result/SS/figures.tsv"
table_case changed_clock_wire "wires" \
    "sed -i 's/^clknet_0_clk\tclock\tsame\t34 shapes/clknet_0_clk\tclock\tdiffers\t1 added (wire M2 0 0 18 72)/' wires.tsv"
table_case new_marker "routing" \
    "sed -i -e 's/^routing\trules\tpass\t0 violations/routing\trules\/M2.S.1\/M2\tfail\t2 violations/' \
        -e 's/router_violations\tvalue\t0/router_violations\tvalue\t2/' result/signoff.tsv"
table_case not_equivalent "logic" \
    "sed -i 's/^equiv\tregisters\tpass/equiv\tregisters\tfail/' result/signoff.tsv"
table_case disagreement "agreement" \
    "sed -i 's/setup_slack_func_SS_ns\tvalue\t-0.0115/setup_slack_func_SS_ns\tvalue\t-0.0135/' result/signoff.tsv"
table_case missing_report "signoff" "rm result/signoff.tsv"
table_case missing_figures "inputs" "rm $result/FF/figures.tsv"
table_case unparsed_line "inputs" \
    "sed -i 's/^# end/slack\tr1\/D\t-13.000\n# end/' null/figures/func/SS/figures.tsv"
table_case cut_short "inputs leakage" "sed -i '/^# end/d' start/figures/func/TT/figures.tsv"
table_case not_a_number "inputs" "sed -i 's/setup_tns_ps\t-11.500/setup_tns_ps\tnan/' $result/SS/figures.tsv"
table_case missing_wires "wires" "rm wires.tsv"

# Wires of a routed database, edited in scratch copies
start=$devblock/6_final.odb
if [ ! -s "$start" ]; then
    verdict wires_database 0 "no routed development block at $start"
else
    printf '%s\n' clknet_0_clk clknet_2_0__leaf_clk clknet_2_1__leaf_clk >"$scratch/clock_nets.txt"
    signal=$(EDIT_IN=$start openroad -no_splash -no_init -exit /dev/stdin <<'EOF' 2>/dev/null | sed -n 's/^NET //p'
read_db $::env(EDIT_IN)
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getBTerms]] == 0} {
        puts "NET [$net getName]"
        break
    }
}
EOF
)
    wire_case() {
        local name=$1 expected=$2 net=$3 edit_start=$4
        local folder=$scratch/$name
        cp -r "$tables" "$folder"
        local base=$start
        if [ "$edit_start" = 1 ]; then
            base=$folder/start.odb
            EDIT_IN=$start EDIT_OUT=$base EDIT_NET=$net EDIT_ACTION=dont_touch \
                openroad -no_splash -no_init -exit "$root/tests/judge/edit_wire.tcl" >"$folder/edit.log" 2>&1
        fi
        EDIT_IN=$base EDIT_OUT=$folder/result.odb EDIT_NET=$net EDIT_ACTION=stub \
            openroad -no_splash -no_init -exit "$root/tests/judge/edit_wire.tcl" >>"$folder/edit.log" 2>&1
        rm -f "$folder/wires.tsv"
        WIRES_START=$base WIRES_RESULT=$folder/result.odb WIRES_CLOCK_NETS=$scratch/clock_nets.txt \
            WIRES_OUT=$folder/wires.tsv openroad -no_splash -no_init -exit "$root/flow/wires.tcl" \
            >"$folder/wires.log" 2>&1
        expect_bars "$name" "$folder" "$expected"
    }
    wire_case wires_other_net "" "$signal" 0
    wire_case wires_clock "wires" clknet_2_1__leaf_clk 0
    wire_case wires_dont_touch "wires" "$signal" 1
fi

# Scripts refuse what they cannot measure
folder=$scratch/measure_no_spef
mkdir -p "$folder/signoff/timing/func/TT"
cat >"$folder/signoff/timing/func/TT/sta.tcl" <<EOF
set ::so::odb "$start"
set ::so::libs [list]
set ::so::spef "$folder/missing.spef"
set ::so::sdc [list]
set ::so::vars [list SIGNOFF_CORNER TT SIGNOFF_ROLE typical SIGNOFF_MODE func]
set ::so::root "$root"
EOF
"$root/flow/measure.sh" "$folder/signoff" "$folder/figures" 1 >"$folder/measure.log" 2>&1
status=$?
if [ $status -ne 0 ] && [ ! -f "$folder/figures/table.tsv" ] && grep -q "cannot read" "$folder/figures/func/TT/measure.log"; then
    verdict measure_no_spef 1 ""
else
    verdict measure_no_spef 0 "measure.sh exit $status on a session with no parasitics"
fi

folder=$scratch/null_run_no_nets
"$root/tests/judge/devblock_inputs.sh" "$devblock" "$scratch/inputs.tcl"
"$root/flow/null_run.sh" --inputs "$scratch/inputs.tcl" --nets "$folder/missing.txt" --out "$folder" \
    >"$scratch/null_run_no_nets.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "missing or empty net list" "$scratch/null_run_no_nets.log"; then
    verdict null_run_no_nets 1 ""
else
    verdict null_run_no_nets 0 "null_run.sh exit $status with no net list"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
