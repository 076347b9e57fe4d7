#!/bin/bash
# recoup inputs file for a finished FEC start: recoup_inputs.sh full|reduced OUT_DIR
set -euo pipefail
size=$1
out=$(mkdir -p "$2" && cd "$2" && pwd)
flow_dir=$(cd "$(dirname "$0")" && pwd)
: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}"

work=$("$flow_dir/flow.sh" "$size" --where)
results=$work/results/ihp-sg13g2/fec_$size/base
for file in 6_final.odb 6_final.v; do
    [ -f "$results/$file" ] || { echo "recoup_inputs.sh: no $results/$file" >&2; exit 1; }
done

# The SRAM's views are the flow's run-time copies with the output load limit mended
lib_dir=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=RM_IHPSG13_1P_64x64_c2_bm_bist
for view in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C; do
    [ -f "$work/lib/${sram}_$view.lib" ] || { echo "recoup_inputs.sh: no $work/lib/${sram}_$view.lib" >&2; exit 1; }
done

# The SDC reads the block size and the built tree from these two variables
cat >"$out/pre.sdc" <<PRE
set ::env(FEC_SIZE) $size
set ::clock_tree_built 1
PRE

cat >"$out/inputs.tcl" <<INPUTS
design fec_top
odb $results/6_final.odb
netlist $results/6_final.v
mode func pre.sdc $flow_dir/func.sdc
mode ref pre.sdc $flow_dir/ref.sdc
corner slow slow $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $work/lib/${sram}_slow_1p08V_125C.lib
corner typ typical $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $work/lib/${sram}_typ_1p20V_25C.lib
corner fast fast $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $work/lib/${sram}_fast_1p32V_m55C.lib
rcx slow $FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules
rcx fast $FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules
dont_use sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
site CoreSite
INPUTS
echo "$out/inputs.tcl"
