#!/usr/bin/env bash
# Yosys synthesis of fec_top to the IHP typical Liberty: synth.sh full|reduced OUT
# It stands in for the flow's synthesis until the block has its stock run, and feeds port_fanout.py.
set -euo pipefail

size=${1:-}
out=${2:-}
case $size in
    full) defines=() ;;
    reduced) defines=(-D FEC_REDUCED) ;;
    *) echo "usage: synth.sh full|reduced OUT" >&2; exit 2 ;;
esac
[[ -n $out ]] || { echo "usage: synth.sh full|reduced OUT" >&2; exit 2; }
: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}"

here=$(cd "$(dirname "$0")" && pwd)
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
cells=$lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
    read_liberty -lib $cells
    read_liberty -lib $lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
    read_slang ${defines[*]} --top fec_top $(ls "$here"/../rtl/*.sv | tr '\n' ' ')
    hierarchy -check -top fec_top
    synth -flatten -top fec_top
    dfflibmap -liberty $cells
    abc -liberty $cells
    opt_clean
    tee -o $out/stat.txt stat -liberty $cells
    write_verilog -noattr $out/netlist.v"

[[ -s $out/netlist.v ]] || { echo "synth.sh: no netlist written" >&2; exit 1; }
grep -E '^ +[0-9]+ .*cells$' "$out/stat.txt" | tail -n 1
