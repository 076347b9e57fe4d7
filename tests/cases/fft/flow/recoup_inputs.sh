#!/bin/bash
# recoup inputs file for a finished FFT start: recoup_inputs.sh full|reduced OUT_DIR
set -euo pipefail
size=$1
out=$(mkdir -p "$2" && cd "$2" && pwd)
flow_dir=$(cd "$(dirname "$0")" && pwd)
: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}"

work=$("$flow_dir/flow.sh" "$size" --where)
results=$work/results/asap7/fft_$size/base
for file in 6_final.odb 6_final.v; do
    [ -f "$results/$file" ] || { echo "recoup_inputs.sh: no $results/$file" >&2; exit 1; }
done

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
macros=$(grep -ohE '\bfakeram7_[0-9]+x[0-9]+\b' "$results/6_final.v" | sort -u)

# The same library releases as the platform's own lists
libs() {
    local corner=$1 files=""
    for vt in LVT RVT SLVT; do
        for group in AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120; do
            files+=" $lib_dir/asap7sc7p5t_${group%_*}_${vt}_${corner}_nldm_${group#*_}.lib.gz"
        done
        files+=" $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
    done
    for macro in $macros; do
        files+=" $lib_dir/$macro.lib"
    done
    echo "$files"
}

# The SDC reads the block size and the built tree from these two variables
cat >"$out/pre.sdc" <<PRE
set ::env(FFT_SIZE) $size
set ::clock_tree_built 1
PRE

cat >"$out/inputs.tcl" <<INPUTS
design fft_top
odb $results/6_final.odb
netlist $results/6_final.v
mode func pre.sdc $flow_dir/func.sdc
mode ref pre.sdc $flow_dir/ref.sdc
corner WC slow $(libs SS)
corner TC typical $(libs TT)
corner BC fast $(libs FF)
rcx WC $FLOW_HOME/platforms/asap7/rcx_patterns.rules
rcx BC $FLOW_HOME/platforms/asap7/rcx_patterns.rules
dont_use *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DHLx2* DHLx3* DLLx2* DLLx3*
site asap7sc7p5t
INPUTS
echo "$out/inputs.tcl"
