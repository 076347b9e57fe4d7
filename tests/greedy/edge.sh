#!/bin/bash
# Replay must refuse a change that keeps a flop's pins and footprint but turns its clock edge
#
# usage: tests/greedy/edge.sh OUT_DIR

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "$1")
devblock=${DEVBLOCK:-$root/build/devblock}
base=$devblock/results/asap7/gcd/base
start=$base/6_final.odb
kit=$FLOW_HOME/platforms/asap7
rm -rf "$out"
mkdir -p "$out"

# A rising-edge flop of the block and the kit's falling-edge flop of the same size and flavour
line=$(awk '/^COMPONENTS/,/^END COMPONENTS/' "$base/6_final.def" | grep -m1 -E '^ *- \S+ DFFHQx4_ASAP7_75t_(L|R|SL) ')
instance=$(echo "$line" | awk '{print $2}' | sed 's/\\//g')
master=$(echo "$line" | awk '{print $3}')
flavour=${master##*_}
case $flavour in
    L) vt=LVT ;;
    R) vt=RVT ;;
    SL) vt=SLVT ;;
    *) echo "FAIL replay_flop_edge: no DFFHQx4 flop in the development block"; exit 1 ;;
esac
name=DFFNEGx4_TEST
python3 "$root/tests/greedy/edge_cell.py" --lef "$kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef" \
    --footprint "$master" --edge "DFFLQx4_ASAP7_75t_$flavour" --name $name --out "$out/cell" \
    --libs "WC:$kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" \
           "TC:$kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib" \
           "BC:$kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib" || {
    echo "FAIL replay_flop_edge: cannot write the falling-edge cell"
    exit 1
}
{
    echo "target_lef $out/cell/$name.lef"
    for corner in WC TC BC; do
        echo "target_lib $corner $out/cell/${name}_$corner.lib"
    done
} > "$out/extra.tcl"
"$root/tests/layout/gcd_inputs.sh" "$out" "$out/extra.tcl"

sha=$(sha256sum "$start" | cut -d' ' -f1)
sed -e "s/@START@/$sha/" -e "s/@INSTANCE@/$instance/" -e "s/@MASTER@/$master/" -e "s/@TARGET@/$name/" \
    "$root/tests/cases/greedy/flop_edge.txt" > "$out/changes.txt"
echo "    $instance $master to $name, a swap of equal footprint and pins"

# Precondition: the target differs from the flop only in its clock edge
cat > "$out/same.tcl" <<TCL
source $root/tcl/common.tcl
set ::recoup_library_only 1
source $root/tcl/replay.tcl
set inputs [recoup::read_inputs $out/inputs.tcl]
recoup::read_corner_libs \$inputs TC
recoup::read_block \$inputs
set db [ord::get_db]
puts "footprint [expr {[recoup::master_footprint [\$db findMaster $master]] eq [recoup::master_footprint [\$db findMaster $name]]}]"
foreach cell {$master $name} {
    set lib_cell [lindex [get_lib_cells */\$cell] 0]
    foreach arc_set [\$lib_cell timing_arc_sets] {
        if {[\$arc_set role] eq "setup"} {
            puts "edge \$cell [lsort -unique [lmap arc [\$arc_set timing_arcs] {\$arc from_edge_name}]]"
        }
    }
}
TCL
timeout 600 openroad -no_init -no_splash -exit "$out/same.tcl" > "$out/same.log" 2>&1
if ! grep -q "^footprint 1$" "$out/same.log"; then
    echo "FAIL replay_flop_edge: the falling-edge cell does not share the flop's footprint ($(grep -m1 -E '^(footprint|Error)' "$out/same.log"))"
    exit 1
fi
rising=$(sed -n "s/^edge $master //p" "$out/same.log")
falling=$(sed -n "s/^edge $name //p" "$out/same.log")
if [ -z "$rising" ] || [ "$rising" = "$falling" ]; then
    echo "FAIL replay_flop_edge: setup arcs of $master ($rising) and $name ($falling) do not differ in edge"
    exit 1
fi
echo "    setup checked on the $rising edge of CLK for $master, $falling for $name"

: > "$out/replay.stderr"
RECOUP_INPUTS=$out/inputs.tcl RECOUP_CHANGES=$out/changes.txt RECOUP_OUT=$out/replay \
    timeout 900 openroad -no_init -no_splash -exit "$root/tcl/replay.tcl" > "$out/replay.stdout" 2>> "$out/replay.stderr"
status=$?
if [ $status -eq 0 ]; then
    echo "FAIL replay_flop_edge: replay accepted $master to $name and wrote $out/replay ($(grep -m1 '^recoup: swaps only' "$out/replay.stdout"))"
elif ! grep -q "^recoup: error: change list line 3:" "$out/replay.stderr"; then
    echo "FAIL replay_flop_edge: replay stopped without naming line 3: $(head -n 3 "$out/replay.stderr" | tr '\n' ' ')"
elif [ "$(sha256sum "$start" | cut -d' ' -f1)" != "$sha" ]; then
    echo "FAIL replay_flop_edge: the start database changed"
elif ls "$out"/replay/result.* > /dev/null 2>&1; then
    echo "FAIL replay_flop_edge: replay wrote a result"
else
    echo "PASS replay_flop_edge: $(grep -m1 '^recoup: error' "$out/replay.stderr")"
fi
