#!/bin/sh
# Write the inputs file of the development block (gcd on ASAP7) to $1
set -e
block=${DEVBLOCK:-$(cd "$(dirname "$0")/../.." && pwd)/build/devblock}/results/asap7/gcd/base
platform=$FLOW_HOME/platforms/asap7
libs=$platform/lib/NLDM

corner() {
    printf 'corner %s %s' "$1" "$2"
    for vt in LVT RVT SLVT; do
        for part in AO_${vt}_$3_nldm_211120.lib.gz INVBUF_${vt}_$3_nldm_220122.lib.gz \
                    OA_${vt}_$3_nldm_211120.lib.gz SIMPLE_${vt}_$3_nldm_211120.lib.gz \
                    SEQ_${vt}_$3_nldm_220123.lib; do
            printf ' \\\n    %s' "$libs/asap7sc7p5t_$part"
        done
    done
    printf '\n'
}

# Via resistances are not in the rules, so the judge sets them per cut layer
cuts() {
    for cut in "V1 17.2" "V2 17.2" "V3 17.2" "V4 11.8" "V5 11.8" "V6 8.2" "V7 8.2" "V8 6.3" "V9 6.3"; do
        echo "layer_rc $1 $cut 0"
    done
}

mkdir -p "$1"
{
    echo "design gcd"
    echo "odb ${START_ODB:-$block/6_final.odb}"
    echo "netlist $block/6_final.v"
    echo "mode func $block/6_final.sdc"
    corner WC slow SS
    corner TC typical TT
    corner BC fast FF
    echo "rcx WC $platform/rcx_patterns.rules"
    cuts WC
    echo "rcx BC $platform/rcx_patterns.rules"
    cuts BC
    echo "target_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
    echo "dont_use *xp*_ASAP7_75t_* *HB*_ASAP7_75t_*"
    echo "site asap7sc7p5t"
    if [ -n "$2" ]; then cat "$2"; fi
} > "$1/inputs.tcl"
