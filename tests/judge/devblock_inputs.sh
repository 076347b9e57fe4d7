#!/usr/bin/env bash
# recoup inputs file for the development block, with this machine's kit paths
#
# usage: tests/judge/devblock_inputs.sh BLOCK_DIR OUT.tcl

set -eu
block=$(cd "$1" && pwd)
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
rules=$FLOW_HOME/platforms/asap7/rcx_patterns.rules
{
    echo "design gcd"
    echo "odb $block/6_final.odb"
    echo "netlist $block/6_final.v"
    echo "mode func $FLOW_HOME/designs/asap7/gcd/constraint.sdc"
    for corner in SS:slow TT:typical FF:fast; do
        name=${corner%%:*}
        echo "corner $name ${corner##*:} \\"
        for part in AO INVBUF OA SEQ SIMPLE; do
            for vt in RVT LVT SLVT; do
                echo "    $(ls $lib/asap7sc7p5t_${part}_${vt}_${name}_nldm_*.lib* | head -n 1) \\"
            done
        done
        echo ""
        echo "rcx $name $rules"
    done
    echo "site asap7sc7p5t"
} >"$2"
