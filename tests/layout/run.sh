#!/bin/bash
# Layout tests of replay, reroute, wire comparison and extraction on the development block

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/layout
cases=$root/tests/cases/replay
build=$root/build/tcl-layout/tests
devblock=${DEVBLOCK:-$root/build/devblock}
ihpblock=${IHPBLOCK:-$root/build/ihpblock}
start=$devblock/results/asap7/gcd/base/6_final.odb
passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1: $2"; failed=$((failed + 1)); }

openroad_run() {
    timeout 1800 openroad -no_init -no_splash -exit "$@"
}

# replay NAME INPUTS CHANGES [SCRIPT]: runs in $build/NAME, returns the exit status
replay() {
    local out=$build/$1
    rm -rf "$out"
    mkdir -p "$out"
    local began=$(date +%s)
    # Replay reopens /dev/stderr for its error line and kills itself after a failed
    # route, so the log is opened for appending to keep that line ahead of the shell's
    : > "$out.stderr"
    RECOUP_INPUTS=$2 RECOUP_CHANGES=$3 RECOUP_OUT=$out \
        openroad_run "${4:-$root/tcl/replay.tcl}" > "$out.stdout" 2>> "$out.stderr"
    local status=$?
    echo "    replay $1: exit $status, $(( $(date +%s) - began )) s"
    return $status
}

changes() {
    sed "s/@START@/$2/" "$cases/$1" > "$build/$1"
    echo "$build/$1"
}

violations() {
    sed -n 's/^recoup: router violations \([0-9]*\)$/\1/p' "$1" | tail -1
}

# The explicit table of a technology without antenna rules
no_antenna_rules() {
    [ "$(cat "$1/antenna.tsv" 2>/dev/null)" = "$(printf '# recoup snapshot 1 antenna.tsv\nrules\nnone')" ] \
        && grep -q "^recoup: antenna: the technology LEF has no antenna rules, nothing counted$" "$2"
}

# Nets of an antenna table with more violations than in the start's, or "unread"
antenna_worse() {
    local start=$1 table=$2 header
    header=$(printf '# recoup snapshot 1 antenna.tsv\nnet\tpin\tviolations')
    if [ "$(head -n 2 "$start" 2>/dev/null)" != "$header" ] || [ "$(head -n 2 "$table" 2>/dev/null)" != "$header" ]; then
        echo unread
        return
    fi
    awk -F'\t' 'FNR <= 2 { next } NF != 3 { print "unread"; next }
        FILENAME == ARGV[1] { before[$1] = $3; next }
        $3 > before[$1] + 0 { print $1 }' "$start" "$table"
}

if [ ! -f "$start" ]; then
    fail setup "no development block at $start (make devblock)"
    echo "$passed passed, $failed failed"
    exit 1
fi
command -v openroad > /dev/null || { fail setup "openroad not found"; echo "$passed passed, $failed failed"; exit 1; }

rm -rf "$build"
mkdir -p "$build"
"$here/gcd_inputs.sh" "$build" "$cases/dont_touch.tcl"
inputs=$build/inputs.tcl
sha=$(sha256sum "$start" | cut -d' ' -f1)

# Swaps only: no reroute, every wire as it was
if replay swap "$inputs" "$(changes swap.txt "$sha")"; then
    out=$build/swap
    nets_start=$(awk '/^NETS /,/^END NETS/' "$devblock/results/asap7/gcd/base/6_final.def" | md5sum)
    nets_result=$(awk '/^NETS /,/^END NETS/' "$out/result.def" | md5sum)
    if ! grep -q "^recoup: swaps only, no reroute" "$out.stdout"; then
        fail swap "a reroute ran"
    elif [ -s "$out/nets.txt" ]; then
        fail swap "nets differ: $(head -3 "$out/nets.txt" | tr '\n' ' ')"
    elif [ "$nets_start" != "$nets_result" ]; then
        fail swap "NETS section of the DEF differs from the start"
    elif ! grep -q "COMPONENTS" "$out/result.def" || ! grep -q "place153 BUFx2_ASAP7_75t_R" "$out/result.def"; then
        fail swap "swap not in the written DEF"
    elif ! no_antenna_rules "$out" "$out.stdout"; then
        fail swap "no explicit record that ASAP7 has no antenna rules"
    else
        pass swap
    fi
else
    fail swap "$(cat "$build/swap.stderr")"
fi

# Resize and removal: clean reroute, nets listed, held nets kept
if replay resize_remove "$inputs" "$(changes resize_remove.txt "$sha")"; then
    out=$build/resize_remove
    count=$(violations "$out.stdout")
    missing=""
    for net in net36 net161 net136 net137; do
        grep -qx "$net" "$out/nets.txt" || missing="$missing $net"
    done
    if [ "$count" != "0" ]; then
        fail resize_remove "router violations '$count'"
    elif [ -n "$missing" ]; then
        fail resize_remove "nets.txt lacks$missing"
    elif awk 'NR > 2 && $3 != 1' "$out/wires.tsv" | grep -q .; then
        fail resize_remove "held nets changed"
    elif ! grep -q "net140	dont_touch	1" "$out/wires.tsv"; then
        fail resize_remove "dont-touch net140 not compared"
    elif ! no_antenna_rules "$out" "$out.stdout"; then
        fail resize_remove "no explicit record that ASAP7 has no antenna rules"
    else
        pass resize_remove
    fi
else
    fail resize_remove "$(cat "$build/resize_remove.stderr")"
fi

# Bad lines leave the start as it was and name the line
for entry in bad_old_master:4 bad_unknown_master:4 bad_dont_touch:4 bad_checksum:2 bad_not_buffer:4; do
    name=${entry%:*}
    line=${entry#*:}
    replay "$name" "$inputs" "$(changes "$name.txt" "$sha")"
    status=$?
    out=$build/$name
    if [ $status -eq 0 ]; then
        fail "$name" "replay accepted the list"
    elif ! grep -q "^recoup: error: change list line $line:" "$out.stderr"; then
        fail "$name" "message does not name line $line: $(cat "$out.stderr")"
    elif [ "$(sha256sum "$start" | cut -d' ' -f1)" != "$sha" ]; then
        fail "$name" "start database changed"
    elif ls "$out"/result.* "$out"/nets.txt > /dev/null 2>&1; then
        fail "$name" "result files written"
    else
        pass "$name"
    fi
done

# A chain of three buffers removed in any order
chain=$build/chain.odb
RECOUP_INPUTS=$inputs CHAIN_ODB=$chain openroad_run "$here/make_chain.tcl" > "$build/chain.stdout" 2>&1
if [ ! -f "$chain" ] || ! grep -q "router_violations 0" "$chain.names"; then
    fail chain "cannot build the chain fixture"
else
    read head head_master middle middle_master last last_master < "$chain.names"
    START_ODB=$chain "$here/gcd_inputs.sh" "$build/chain" "$cases/dont_touch.tcl"
    chain_sha=$(sha256sum "$chain" | cut -d' ' -f1)
    head_line="remove $head BUFx2_ASAP7_75t_R"
    middle_line="remove $middle $middle_master"
    last_line="remove $last $last_master"
    for order in "1 2 3" "3 2 1" "2 3 1"; do
        list=$build/chain_${order// /}.txt
        printf '# recoup change list 1\n# start gcd %s\n' "$chain_sha" > "$list"
        for index in $order; do
            case $index in
                1) echo "$head_line" ;;
                2) echo "$middle_line" ;;
                3) echo "$last_line" ;;
            esac >> "$list"
        done
        name=chain_${order// /}
        if replay "$name" "$build/chain/inputs.tcl" "$list"; then
            out=$build/$name
            count=$(violations "$out.stdout")
            left=$(grep -cE "^ *- ($head|$middle|$last) " "$out/result.def")
            if [ "$count" != "0" ]; then
                fail "$name" "router violations '$count'"
            elif [ "$left" != "0" ]; then
                fail "$name" "$left chain buffers left in the DEF"
            else
                pass "$name"
            fi
        else
            fail "$name" "$(cat "$build/$name.stderr")"
        fi
    done
fi

# A changed held net is caught
result=$build/resize_remove/result.odb
if [ -f "$result" ]; then
    for held in net140 clknet_0_clk; do
        mkdir -p "$build/held_$held"
        RECOUP_INPUTS=$inputs RESULT_ODB=$result OUT=$build/held_$held HELD_NET=$held \
            openroad_run "$here/held_change.tcl" > "$build/held_$held.stdout" 2>&1
        if grep -q "^BEFORE 0$" "$build/held_$held.stdout" && grep -q "^AFTER 1 $held$" "$build/held_$held.stdout"; then
            pass "held_$held"
        else
            fail "held_$held" "$(grep -E '^(BEFORE|AFTER|Error)' "$build/held_$held.stdout" | tr '\n' ' ')"
        fi
    done
else
    fail held "no rerouted result to change"
fi

# The written database reloaded has no marker the router did not report
if [ -f "$result" ]; then
    CHECK_ODB=$start CHECK_REPORT=$build/drc_start.txt openroad_run "$here/check_drc.tcl" > "$build/drc_start.stdout" 2>&1
    CHECK_ODB=$result CHECK_REPORT=$build/drc_result.txt openroad_run "$here/check_drc.tcl" > "$build/drc_result.stdout" 2>&1
    if ! grep -q "^MARKERS" "$build/drc_start.stdout" || ! grep -q "^MARKERS" "$build/drc_result.stdout"; then
        fail reload_drc "rule check did not run"
    else
        new=$(sort "$build/drc_result.txt" | comm -23 - <(sort "$build/drc_start.txt") | wc -l)
        if [ "$new" != "0" ] || [ "$(violations "$build/resize_remove.stdout")" != "0" ]; then
            fail reload_drc "$new markers the start lacks"
        else
            pass reload_drc
        fi
    fi

    # The same check on a copy written after extraction must find the lost patches
    cat > "$build/extract_then_write.tcl" <<EOF
read_db $result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $FLOW_HOME/platforms/asap7/rcx_patterns.rules
write_db $build/extracted.odb
EOF
    openroad_run "$build/extract_then_write.tcl" > "$build/extracted.stdout" 2>&1
    CHECK_ODB=$build/extracted.odb CHECK_REPORT=$build/drc_extracted.txt openroad_run "$here/check_drc.tcl" > "$build/drc_extracted.stdout" 2>&1
    lost=$(sort "$build/drc_extracted.txt" 2>/dev/null | comm -23 - <(sort "$build/drc_start.txt") | wc -l)
    if [ "$lost" -gt 0 ]; then
        pass reload_drc_control
    else
        fail reload_drc_control "no marker found on a database written after extraction"
    fi
fi

# Extraction of every corner
if [ -f "$result" ]; then
    began=$(date +%s)
    RECOUP_INPUTS=$inputs RECOUP_ODB=$result RECOUP_OUT=$build/spef \
        openroad_run "$root/tcl/extract.tcl" > "$build/extract.stdout" 2>&1
    echo "    extract: exit $?, $(( $(date +%s) - began )) s"
    if grep -q "^\*D_NET" "$build/spef/WC.spef" 2>/dev/null && grep -q "^\*D_NET" "$build/spef/BC.spef" 2>/dev/null; then
        pass extract
    else
        fail extract "no SPEF for WC and BC"
    fi
fi

# Noise probe on a few nets, against a start snapshot timed the same way
run=$build/probe_run
mkdir -p "$run/probe" "$run/start_spef"
cp "$inputs" "$run/inputs.tcl"
: > "$run/settings"
printf 'net106\nnet108\nnet112\nnet113\nnet132\n' > "$run/probe/nets.txt"
RECOUP_INPUTS=$inputs RECOUP_ODB=$start RECOUP_OUT=$run/start_spef \
    openroad_run "$root/tcl/extract.tcl" > "$run/start_extract.log" 2>&1
for scene in "func WC slow" "func BC fast"; do
    RECOUP_RUN=$run RECOUP_SCENE=$scene RECOUP_SNAP=$run/snap/0 RECOUP_DB=$start RECOUP_SPEF_DIR=$run/start_spef \
        openroad_run "$root/tcl/scene.tcl" > "$run/start_${scene// /_}.log" 2>&1
done
began=$(date +%s)
RECOUP_INPUTS=$inputs RECOUP_RUN=$run openroad_run "$root/tcl/probe.tcl" > "$run/probe.log" 2>&1
echo "    probe: exit $?, $(( $(date +%s) - began )) s"
if [ "$(awk 'NR > 2 {print $1}' "$run/probe/guards.tsv" 2>/dev/null | tr '\n' ' ')" != "setup hold " ]; then
    fail probe "no guards.tsv with setup and hold rows"
elif [ "$(sort "$run/probe/route/nets.txt" | comm -13 - <(sort "$run/probe/nets.txt") | wc -l)" != "0" ]; then
    fail probe "a probed net was not rerouted"
else
    pass probe
fi

# Antennas on the IHP block. The fixture adds four chains from a small driver across the die
# to a large buffer and a small load beside it. Removing the buffers leaves the loads on long
# wires, and replay must repair what that breaks.
ihp_start=$ihpblock/results/ihp-sg13g2/gcd/base/6_final.odb
antenna=$build/antenna
mkdir -p "$antenna"
if [ ! -f "$ihp_start" ]; then
    fail antenna "no IHP development block at $ihp_start (make ihpblock)"
else
    mkdir -p "$antenna/start"
    "$here/ihp_inputs.sh" "$antenna/block"
    began=$(date +%s)
    RECOUP_INPUTS=$antenna/block/inputs.tcl RECOUP_THREADS=3 ANTENNA_ODB=$antenna/start.odb \
        ANTENNA_TABLE=$antenna/start/antenna.tsv openroad_run "$here/make_antenna.tcl" > "$antenna/make.stdout" 2>&1
    echo "    antenna fixture: $(( $(date +%s) - began )) s"
    if ! grep -q "^router_violations 0$" "$antenna/start.odb.names" 2>/dev/null || [ ! -s "$antenna/start/antenna.tsv" ]; then
        fail antenna_fixture "cannot build the fixture ($(grep -E '^(Error|\[ERROR)' "$antenna/make.stdout" | head -n 1))"
    else
        START_ODB=$antenna/start.odb START_NETLIST=$antenna/start.odb.v "$here/ihp_inputs.sh" "$antenna"
        list=$antenna/remove.txt
        printf '# recoup change list 1\n# start gcd %s\n' "$(sha256sum "$antenna/start.odb" | cut -d' ' -f1)" > "$list"
        for index in 0 1 2 3; do
            echo "remove antenna_buffer_$index sg13g2_buf_16" >> "$list"
        done

        # With no repair round the check must find what the removals broke
        mkdir -p "$antenna/no_repair_tcl"
        cp "$root"/tcl/*.tcl "$antenna/no_repair_tcl/"
        sed -i 's/^    variable antenna_rounds 5$/    variable antenna_rounds 0/' "$antenna/no_repair_tcl/antenna.tcl"
        replay antenna_no_repair "$antenna/inputs.tcl" "$list" "$antenna/no_repair_tcl/replay.tcl"
        status=$?
        worse=$(antenna_worse "$antenna/start/antenna.tsv" "$build/antenna_no_repair/antenna.tsv")
        broken=$worse
        if ! grep -q "antenna_rounds 0$" "$antenna/no_repair_tcl/antenna.tcl"; then
            fail antenna_no_repair "the copy of replay still repairs"
        elif [ $status -ne 0 ] || [ -z "$worse" ] || [ "$worse" = unread ]; then
            fail antenna_no_repair "exit $status, nets worse than the start: '${worse//$'\n'/ }'"
        else
            pass antenna_no_repair
            echo "    without repair: ${worse//$'\n'/ }"
        fi

        # Replay repairs them
        out=$build/antenna_repair
        if replay antenna_repair "$antenna/inputs.tcl" "$list"; then
            worse=$(antenna_worse "$antenna/start/antenna.tsv" "$out/antenna.tsv")
            if [ -n "$worse" ]; then
                fail antenna_repair "nets worse than the start: ${worse//$'\n'/ }"
            elif ! grep -q "^recoup: antenna: repair round 1 done, router violations 0$" "$out.stdout"; then
                fail antenna_repair "no repair round, or router violations after it"
            elif ! grep -qE "^ *- ANTENNA_[0-9]+ sg13g2_antennanp " "$out/result.def"; then
                fail antenna_repair "no diode in the written DEF"
            elif [ "$(violations "$out.stdout")" != "0" ]; then
                fail antenna_repair "router violations '$(violations "$out.stdout")'"
            else
                pass antenna_repair
            fi
        else
            fail antenna_repair "$(cat "$out.stderr")"
        fi

        # A later reroute that puts buffers 0 and 1 back drops the diodes on their nets and keeps
        # those of chains 2 and 3, whose nets keep their pins
        if [ -f "$out/result.odb" ]; then
            { head -n 2 "$list"; grep -E "antenna_buffer_[23] " "$list"; } > "$antenna/restore.txt"
            diodes=$(grep -cE "^ *- ANTENNA_[0-9]+ " "$out/result.def")
            export RECOUP_BASE_ODB=$out/result.odb
            replay antenna_restore "$antenna/inputs.tcl" "$antenna/restore.txt"
            status=$?
            unset RECOUP_BASE_ODB
            restored=$build/antenna_restore
            left=$(grep -cE "^ *- ANTENNA_[0-9]+ " "$restored/result.def" 2>/dev/null)
            worse=$(antenna_worse "$antenna/start/antenna.tsv" "$restored/antenna.tsv")
            kept=$(grep -c "antenna_long_[23]" <<< "$broken")
            gone=$(grep -c "antenna_long_[01]" <<< "$broken")
            if [ $status -ne 0 ]; then
                fail antenna_restore "$(cat "$restored.stderr")"
            elif [ -n "$worse" ]; then
                fail antenna_restore "nets worse than the start: ${worse//$'\n'/ }"
            elif ! grep -qE "^ *- antenna_buffer_0 " "$restored/result.def" \
                 || ! grep -qE "^ *- antenna_buffer_1 " "$restored/result.def"; then
                fail antenna_restore "buffers 0 and 1 not back"
            elif [ $(( left > 0 )) -ne $(( kept > 0 )) ] || [ $(( left < diodes )) -ne $(( gone > 0 )) ]; then
                fail antenna_restore "$left of $diodes diodes left, with $kept broken nets kept and $gone restored"
            else
                pass antenna_restore
            fi
        fi
    fi
fi

# The stock flow's netlist leaves out antenna diodes, so a database that carries them must still
# pass the netlist check. Leaving out a logic master must not.
repaired=$build/antenna_repair/result.odb
if [ ! -f "$repaired" ]; then
    fail netlist_without_diodes "no repaired IHP database at $repaired"
else
    diode_netlist=$build/netlist_diodes
    mkdir -p "$diode_netlist"
    NETLIST_ODB=$repaired NETLIST_OUT=$diode_netlist/stock.v openroad_run "$here/stock_netlist.tcl" \
        > "$diode_netlist/stock.log" 2>&1
    diodes=$(sed -n 's/^diodes //p' "$diode_netlist/stock.log")
    NETLIST_ODB=$repaired NETLIST_OUT=$diode_netlist/short.v NETLIST_DROP_MASTER=sg13g2_dfrbpq_1 \
        openroad_run "$here/stock_netlist.tcl" > "$diode_netlist/short.log" 2>&1
    START_ODB=$repaired START_NETLIST=$diode_netlist/stock.v "$here/ihp_inputs.sh" "$diode_netlist/stock"
    START_ODB=$repaired START_NETLIST=$diode_netlist/short.v "$here/ihp_inputs.sh" "$diode_netlist/short"
    "$root/bin/recoup" check --inputs "$diode_netlist/stock/inputs.tcl" > "$diode_netlist/check_stock.log" 2>&1
    stock_status=$?
    "$root/bin/recoup" check --inputs "$diode_netlist/short/inputs.tcl" > "$diode_netlist/check_short.log" 2>&1
    short_status=$?
    if [ -z "$diodes" ] || [ "$diodes" -eq 0 ]; then
        fail netlist_without_diodes "the repaired database holds no diode ($diodes)"
    elif grep -q "ANTENNA_" "$diode_netlist/stock.v" || ! grep -q "sg13g2_dfrbpq_1" "$diode_netlist/stock.v"; then
        fail netlist_without_diodes "stock.v is not the netlist without diodes"
    elif [ $stock_status -ne 0 ]; then
        fail netlist_without_diodes "exit $stock_status: $(grep 'recoup: error' "$diode_netlist/check_stock.log")"
    elif [ $short_status -ne 2 ] \
         || ! grep -q "recoup: error: netlist does not match the database: instance .* is not in the netlist" \
              "$diode_netlist/check_short.log"; then
        fail netlist_without_diodes "a netlist without its flops passed (exit $short_status)"
    else
        pass netlist_without_diodes
        echo "    $diodes diodes left out of the netlist"
    fi
fi

# Footprints
if START=$start openroad_run "$here/footprint.tcl" > "$build/footprint.log" 2>&1; then
    pass footprint
else
    fail footprint "$(grep '^footprint:' "$build/footprint.log" | head -n 3 | tr '\n' ' ')"
fi

# Every corner's parasitics equal the judge's, on both kits
parasitics_case() {
    local name=$1
    shift
    if "$here/parasitics.sh" "$@" > "$build/$name.log" 2>&1; then
        pass "$name"
    else
        fail "$name" "$(grep '^FAIL' "$build/$name.log" | head -n 2 | tr '\n' ' ')"
    fi
    sed 's/^/    /' "$build/$name.log"
}
parasitics_case parasitics_asap7 asap7 "$inputs" "$devblock/results/asap7/gcd/base/1_2_yosys.v" \
    "$build/parasitics/asap7_signoff" "$build/parasitics/asap7"
if [ -f "$ihp_start" ]; then
    "$here/ihp_inputs.sh" "$build/parasitics/ihp_inputs"
    ihp_synth=$ihpblock/results/ihp-sg13g2/gcd/base/1_2_yosys.v
    parasitics_case parasitics_ihp ihp-sg13g2 "$build/parasitics/ihp_inputs/inputs.tcl" "$ihp_synth" \
        "$build/parasitics/ihp_signoff" "$build/parasitics/ihp"

    # A layer that leaves IHP's slow corner at nominal capacitance must be caught
    control=$build/parasitics/nominal_layer
    mkdir -p "$control/tcl" "$control/etc"
    cp "$root"/tcl/*.tcl "$control/tcl/"
    sed 's/^\(capacitance  *ihp-sg13g2  *slow  *\)1\.12$/\11/' "$root/etc/recoup.kits" > "$control/etc/recoup.kits"
    if ! grep -qE '^capacitance +ihp-sg13g2 +slow +1$' "$control/etc/recoup.kits"; then
        fail parasitics_control "the copy of the kit table still scales IHP's slow corner"
    elif "$here/parasitics.sh" ihp-sg13g2 "$build/parasitics/ihp_inputs/inputs.tcl" "$ihp_synth" \
           "$build/parasitics/ihp_signoff" "$build/parasitics/ihp_nominal" "$control/tcl" \
           > "$build/parasitics_control.log" 2>&1; then
        fail parasitics_control "nominal capacitance at the slow corner read as the judge's"
    elif grep -q '^FAIL parasitics_ihp-sg13g2_slow: differs' "$build/parasitics_control.log" \
         && grep -q '^PASS parasitics_ihp-sg13g2_fast' "$build/parasitics_control.log"; then
        pass parasitics_control
    else
        fail parasitics_control "$(grep -E '^(PASS|FAIL)' "$build/parasitics_control.log" | tr '\n' ' ')"
    fi

    # Start slack of every scene against the judge's
    scene_slack=$build/scene_slack
    began=$(date +%s)
    if "$here/scene_slack.py" ihp-sg13g2 "$build/parasitics/ihp_inputs/inputs.tcl" "$ihp_synth" \
         "$scene_slack/signoff" "$scene_slack/recoup" > "$build/scene_slack_ihp.log" 2>&1; then
        pass scene_slack_ihp
    else
        fail scene_slack_ihp "$(grep '^FAIL' "$build/scene_slack_ihp.log" | head -n 2 | tr '\n' ' ')"
    fi
    sed 's/^/    /' "$build/scene_slack_ihp.log"
    echo "    scene slack: $(( $(date +%s) - began )) s"

    # A scene session that sets ps before it reads the SDC takes IHP's ns for ps, and must be caught.
    # The copy reuses the judge's report of the case above.
    control=$scene_slack/ps_before_sdc
    mkdir -p "$control/tcl" "$control/etc"
    cp "$root"/tcl/*.tcl "$control/tcl/"
    cp "$root/etc/recoup.kits" "$control/etc/"
    awk '/^ *set_cmd_units / { next } { print }
         /^ *recoup::read_corner_libs / { print "    set_cmd_units -time ps -capacitance fF" }' \
        "$root/tcl/scene.tcl" > "$control/tcl/scene.tcl"
    units=$(grep -n '^ *set_cmd_units -time ps' "$control/tcl/scene.tcl" | cut -d: -f1)
    sdc=$(grep -n 'read_sdc' "$control/tcl/scene.tcl" | head -n 1 | cut -d: -f1)
    began=$(date +%s)
    if [ "$(grep -c 'set_cmd_units' "$control/tcl/scene.tcl")" != 1 ] || [ -z "$units" ] || [ -z "$sdc" ] \
       || [ "$units" -ge "$sdc" ]; then
        fail scene_slack_control "the copy of the scene session does not set ps before it reads the SDC"
    elif "$here/scene_slack.py" ihp-sg13g2 "$build/parasitics/ihp_inputs/inputs.tcl" "$ihp_synth" \
           "$scene_slack/signoff" "$scene_slack/control" --tcl "$control/tcl" \
           > "$build/scene_slack_control.log" 2>&1; then
        fail scene_slack_control "an SDC read in ps gave the judge's slack"
    elif grep -q '^FAIL scene_slack_.*: differs by' "$build/scene_slack_control.log" \
         && ! grep '^FAIL' "$build/scene_slack_control.log" | grep -qv ': differs by'; then
        pass scene_slack_control
    else
        fail scene_slack_control "$(grep '^FAIL' "$build/scene_slack_control.log" | head -n 2 | tr '\n' ' ')"
    fi
    sed 's/^/    /' "$build/scene_slack_control.log"
    echo "    scene slack control: $(( $(date +%s) - began )) s"
else
    fail parasitics_ihp "no IHP development block at $ihp_start (make ihpblock)"
    fail scene_slack_ihp "no IHP development block at $ihp_start (make ihpblock)"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
