#!/usr/bin/env bash
# Judge tests: every bar must fail once on a bad input
#
# usage: tests/judge/run.sh [DEVBLOCK_RESULTS]

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
tables=$root/tests/cases/judge/tables/good
scratch=${JUDGE_SCRATCH:-$root/build/judge/tests}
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

# The good tables predate the deck checks, so each copy gets passing ones: one 10 um window,
# no macro and no antenna rules, as signoff reports the development block
add_decks() {
    local folder=$1 run
    for run in start result null; do
        sed -i '/^# end$/d' "$folder/$run/signoff.tsv"
        printf '%s\t%s\t%s\t%s\n' \
            drc '*' pass '' drc gds/wires pass '0 wires, vias or pins of the database are missing from the GDS' \
            drc gds/cells pass '0 cells differ between the GDS and the database' drc deck pass 'ran 258 rules' \
            lvs '*' pass '' lvs shorts pass '0 shorts' lvs opens pass '0 of 9 nets open' \
            grid '*' pass '' grid pins pass '0 supply pins are on no net of their kind' \
            macros '*' n/a '' macros note/1 note 'the layout holds no macro' \
            antenna '*' n/a '' antenna note/1 note 'the kit has no antenna rules' \
            figure drc_violations value 0 figure drc_stock_markers value 0 >>"$folder/$run/signoff.tsv"
        echo "# end" >>"$folder/$run/signoff.tsv"
        printf '# recoup drc 1\ndie\t1x1\t1\t0 0 9.34 9.34\nwindow\tc0r0\twindow0\t0.000 0.000 9.340 9.340\n# end\n' \
            >"$folder/$run/drc.tsv"
    done
}

# Antenna figures of one run on a kit with antenna rules, as judge.sh writes them from signoff's
# report: its signoff lines and its table, one NET=COUNT a violating net
antenna_run() {
    local run=$1 status=pass entry
    shift
    [ $# -gt 0 ] && status=fail
    sed -i -e '/^antenna\t/d' -e '/^# end$/d' "$run/signoff.tsv"
    printf 'antenna\t*\t%s\t\nantenna\tnets\t%s\t%s nets break an antenna rule\n# end\n' \
        "$status" "$status" "${ANTENNA_SIGNOFF_COUNT:-$#}" >>"$run/signoff.tsv"
    {
        echo "# recoup antenna 1"
        for entry in "$@"; do
            printf '%s\t%s\t%s\n' "${entry%%=*}" "${entry#*=}" "${entry%%=*}_load/A"
        done
        echo "# end"
    } >"$run/antenna.tsv"
}

# A copy of the good tables with one edit
table_case() {
    local name=$1 expected=$2 edit=$3
    local folder=$scratch/$name
    cp -r "$tables" "$folder"
    add_decks "$folder"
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

# Antennas, net by net against the start: a net the start lacks, a net with more violations,
# the same violations, new ones in the null run only, a missing table, and a table that names
# fewer nets than signoff counted
table_case antenna_new_net "antenna" \
    "antenna_run start n1=1; antenna_run result n1=1 n2=1; antenna_run null n1=1"
table_case antenna_more_on_net "antenna" \
    "antenna_run start n1=1; antenna_run result n1=2; antenna_run null n1=1"
table_case antenna_equal "" \
    "antenna_run start n1=2; antenna_run result n1=2; antenna_run null n1=2"
if grep -q "^antenna	result	2	2	no net with more violations than at the start	PASS" \
    "$scratch/antenna_equal/bars.tsv"; then
    verdict antenna_equal_row 1 ""
else
    verdict antenna_equal_row 0 "no passing antenna row for the result"
fi
table_case antenna_null_only "" "antenna_run start; antenna_run result; antenna_run null n3=1"
if grep -q "^antenna	null	0	1	for the record	NOTE	1 nets more than at the start, first n3 at n3_load/A" \
    "$scratch/antenna_null_only/bars.tsv"; then
    verdict antenna_null_noted 1 ""
else
    verdict antenna_null_noted 0 "no antenna row for the null run naming n3"
fi
table_case antenna_missing_table "antenna" \
    "antenna_run start; antenna_run result; antenna_run null; rm result/antenna.tsv"
table_case antenna_short_table "antenna" \
    "antenna_run start; ANTENNA_SIGNOFF_COUNT=2 antenna_run result n1=1; antenna_run null"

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
        add_decks "$folder"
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

# DRC, LVS, grid and macros of the development block and of edited scratch copies
decks=$scratch/decks
mkdir -p "$decks"
cat >"$decks/gcd.json" <<EOF
{"top": "gcd", "files": ["$FLOW_HOME/designs/src/gcd/gcd.v"], "inc": [],
 "clocks": [{"port": "clk", "period_ns": 0.4, "target_ns": 0.4}],
 "reset": {"port": "reset", "active": "high", "sync": true},
 "bench": null, "spec": null, "model": null, "macros": [], "platform": "asap7",
 "flow": null, "goal": null, "lineage": {"kind": "own", "documents": []}}
EOF

# signoff's deck checks on one database and GDS, written as judge.sh writes them
deck_run() {
    local name=$1 database=$2 gds=$3
    local folder=$decks/$name
    mkdir -p "$folder"
    cat >"$folder/gcd.toml" <<EOF
kind = "block"
kit = "asap7"
cells = 500
name = "gcd-$name"
design = "$decks/gcd.json"

[files]
synth = "$devblock/1_2_yosys.v"
odb = "$database"
gds = "$gds"
EOF
    (cd "$root" && signoff run "$folder/gcd.toml" --only drc,lvs,grid,macros,antenna --out "$folder/signoff" -j 1) \
        >"$folder/signoff.log" 2>&1
    jq -r '(.checks | to_entries[] | .key as $check |
            ([$check, "*", .value.status, ""] | @tsv),
            ((.value.items // [])[] | [$check, .name, .status, (.text // "" | gsub("[\t\n]"; " "))] | @tsv),
            ((.value.notes // []) | to_entries[] | [$check, "note/\(.key + 1)", "note", (.value | gsub("[\t\n]"; " "))] | @tsv)),
        (.figures | to_entries[] | ["figure", .key, "value", (.value | tostring)] | @tsv)' \
        "$folder/signoff/report.json" >"$folder/signoff.lines" 2>/dev/null
    if [ -d "$folder/signoff/drc" ]; then
        python3 "$root/flow/stream_gds.py" drc "$gds" "$folder/signoff/drc" --out "$folder/drc.tsv" >"$folder/drc.log" 2>&1
    fi
}

# The good tables with the deck checks of the start (start and null run) and of one result
deck_case() {
    local name=$1 expected=$2 result=$3 edit=${4:-:}
    local folder=$scratch/$name
    cp -r "$tables" "$folder"
    local run from
    for run in start result null; do
        from=$decks/start
        [ "$run" = result ] && from=$decks/$result
        sed -i '/^# end$/d' "$folder/$run/signoff.tsv"
        cat "$from/signoff.lines" >>"$folder/$run/signoff.tsv" 2>/dev/null
        echo "# end" >>"$folder/$run/signoff.tsv"
        cp "$from/drc.tsv" "$folder/$run/drc.tsv" 2>/dev/null
    done
    (cd "$folder" && eval "$edit")
    expect_bars "$name" "$folder" "$expected"
}

if [ ! -s "$start" ]; then
    verdict decks 0 "no routed development block at $start"
else
    "$root/flow/stream_gds.sh" "$start" "$decks/start.gds" >"$decks/start.stream.log" 2>&1 \
        || verdict stream_start 0 "$(tail -n 1 "$decks/start.stream.log")"
    for action in onto unpowered; do
        EDIT_IN=$start EDIT_OUT=$decks/$action.odb EDIT_ACTION=$action \
            openroad -no_splash -no_init -exit "$root/tests/judge/edit_wire.tcl" >"$decks/$action.edit.log" 2>&1
        "$root/flow/stream_gds.sh" "$decks/$action.odb" "$decks/$action.gds" >"$decks/$action.stream.log" 2>&1
    done

    # A database that cannot be streamed leaves no GDS behind
    head -c 100000 "$start" >"$decks/cut.odb"
    if "$root/flow/stream_gds.sh" "$decks/cut.odb" "$decks/cut.gds" >"$decks/cut.stream.log" 2>&1 \
        || [ -e "$decks/cut.gds" ]; then
        verdict stream_cut_database 0 "stream_gds.sh passed or left a GDS on a cut-short database"
    else
        verdict stream_cut_database 1 ""
    fi

    # The technology file's LEF paths count from the DEF's folder: a DEF streamed from elsewhere loses its vias
    mkdir -p "$decks/moved/deeper"
    cp "$decks/start.stream/gcd.def" "$decks/moved/deeper/gcd.def"
    GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=gcd -rd in_def="$decks/moved/deeper/gcd.def" \
        -rd in_files="$(ls "$FLOW_HOME"/platforms/asap7/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds | xargs)" \
        -rd seal_file="" -rd out_file="$decks/moved/gcd.gds" -rd tech_file="$decks/start.stream/klayout.lyt" \
        -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" >"$decks/moved/stream.log" 2>&1
    if [ -s "$decks/moved/gcd.gds" ] && ! python3 "$root/flow/stream_gds.py" check "$decks/moved/gcd.gds" \
        --design gcd --technology "$decks/start.stream/klayout.lyt" --cuts "$decks/start.stream/cuts.tsv" \
        >"$decks/moved/check.log" 2>&1 && grep -q "via cuts differ" "$decks/moved/check.log"; then
        verdict stream_lost_vias 1 ""
    else
        verdict stream_lost_vias 0 "a GDS streamed from another folder passed the via check"
    fi

    head -c 20000 "$decks/start.gds" >"$decks/cut.gds"
    deck_run start "$start" "$decks/start.gds" &
    deck_run onto "$decks/onto.odb" "$decks/onto.gds" &
    deck_run unpowered "$decks/unpowered.odb" "$decks/unpowered.gds" &
    deck_run no_gds "$start" "$decks/none.gds" &
    deck_run unreadable_gds "$start" "$decks/cut.gds" &
    wait

    deck_case decks_good "" start
    if grep -q "^antenna	result	-	-	-	N/A	signoff: the kit has no antenna rules" "$scratch/decks_good/bars.tsv" \
        && grep -q "^drc_sample	result	-	1 of 1	a sample of 10 um windows, not the whole die	NOTE	0 not checked on the start; windows checked: c0r0" \
            "$scratch/decks_good/bars.tsv"; then
        verdict decks_rows 1 ""
    else
        verdict decks_rows 0 "no antenna row with N/A and its reason, or no DRC sample row"
    fi
    deck_case decks_short "lvs" onto
    if grep -q "^lvs	result	.*	FAIL	1 new, first shorts: " "$scratch/decks_short/bars.tsv"; then
        verdict decks_short_named 1 ""
    else
        verdict decks_short_named 0 "the LVS row does not name the short"
    fi
    deck_case decks_unpowered "grid" unpowered
    deck_case decks_no_gds "drc lvs" no_gds
    deck_case decks_unreadable_gds "drc lvs" unreadable_gds
    deck_case decks_missing_section "drc" start "sed -i '/^drc\t/d' result/signoff.tsv"
    deck_case decks_missing_windows "drc" start "rm result/drc.tsv"
    deck_case decks_new_marker "drc" start \
        "sed -i 's/^drc\tdeck\tpass\t/drc\trule\/M2.S.1\tfail\t1 marker\ndrc\tdeck\tpass\t/' result/signoff.tsv
         sed -i 's/^# end/marker\tM2.S.1\t1.0 1.0 1.1 1.1\t-\n# end/' result/drc.tsv"
    deck_case decks_outside_sample "drc" start \
        "sed -i 's/^drc\tdeck\tpass\t/drc\trule\/M2.S.1\tfail\t1 marker\ndrc\tdeck\tpass\t/' result/signoff.tsv start/signoff.tsv
         sed -i 's/^# end/marker\tM2.S.1\t1.0 1.0 1.1 1.1\t-\n# end/' result/drc.tsv
         sed -i 's/^window\tc0r0\twindow0\t.*/window\tc0r0\twindow0\t5.0 5.0 9.0 9.0/' start/drc.tsv"
    if grep -q "(outside the start's windows)" "$scratch/decks_outside_sample/bars.tsv"; then
        verdict decks_outside_named 1 ""
    else
        verdict decks_outside_named 0 "the DRC row does not say the marker lies outside the start's windows"
    fi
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
