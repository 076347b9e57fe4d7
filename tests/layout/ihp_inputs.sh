#!/bin/sh
# Write the inputs file of the IHP development block (gcd on IHP SG13G2) to $1/inputs.tcl
set -e
block=${IHPBLOCK:-$(cd "$(dirname "$0")/../.." && pwd)/build/ihpblock}/results/ihp-sg13g2/gcd/base
platform=$FLOW_HOME/platforms/ihp-sg13g2

mkdir -p "$1"
{
    echo "design gcd"
    echo "odb ${START_ODB:-$block/6_final.odb}"
    echo "netlist ${START_NETLIST:-$block/6_final.v}"
    echo "mode func $block/6_final.sdc"
    echo "corner slow slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    echo "corner typical typical $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    echo "corner fast fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
    echo "rcx slow $platform/IHP_rcx_patterns.rules"
    echo "rcx fast $platform/IHP_rcx_patterns.rules"
    echo "site CoreSite"
} > "$1/inputs.tcl"
