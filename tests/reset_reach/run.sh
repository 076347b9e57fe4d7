#!/usr/bin/env bash
# Control reset reach on the hand-made cases and the reduced FFT and FEC netlists
set -uo pipefail
: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}"

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/reset_reach
cases=$root/tests/cases/reset_reach
out=$root/build/reset-reach
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# expect NAME pass|fail|error [PATTERN...] runs the check with the REACH_* settings of its caller
# and compares the outcome. A pass or fail must end the table with its result line, and anything
# else is an error. Each PATTERN must appear in the output.
expect() {
    local name=$1 wanted=$2 got pattern missing=""
    shift 2
    local timer=${REACH_TIMER:-sta}
    if ! command -v "$timer" >/dev/null 2>&1; then
        echo "reach: no timer $timer" >"$out/$name.log"
        got=error
    else
        REACH_OUT=$out/$name.txt "$timer" -no_splash -exit "$here/reach.tcl" >"$out/$name.log" 2>&1
        case $?,$(tail -n 1 "$out/$name.txt" 2>/dev/null) in
            0,"result pass") got=pass ;;
            1,"result fail, "*) got=fail ;;
            *) got=error ;;
        esac
    fi
    for pattern in "$@"; do
        grep -qE -- "$pattern" "$out/$name.log" || missing+=" '$pattern'"
    done
    echo "== $name"
    grep -v '^Warning' "$out/$name.log" | sed 's/^/    /'
    if [[ $got == "$wanted" && -z $missing ]]; then
        echo "ok $name: $got"
        passed=$((passed + 1))
    else
        echo "FAILED $name: expected $wanted, got $got${missing:+, and the output lacks$missing}"
        failed=$((failed + 1))
    fi
}

asap7_libs() {
    local corner=$1 flavours=$2 vt group files=""
    for vt in $flavours; do
        for group in AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120; do
            files+=" $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_${group%_*}_${vt}_${corner}_nldm_${group#*_}.lib.gz"
        done
        files+=" $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
    done
    echo "$files"
}

# Hand-made cases
export REACH_TOP=reach_top REACH_PORT=rst_ctrl_n REACH_CORE_CLOCK=clk_core
export REACH_SYNCHRONIZERS="u_sync_run.u_stage0 u_sync_run.u_stage1"
export REACH_LIBERTY="$(asap7_libs SS LVT)" REACH_SDC=$cases/reach.sdc
REACH_NETLIST=$cases/reach_good.v expect good pass \
    'u_sync_run.u_stage0 +clk_core +D through u_sync_ctrl.u_stage1 +pass, first stage' 'cfg_valid_q +clk_div .* pass$'
REACH_NETLIST=$cases/reach_bad_core.v expect bad-core fail \
    'frame_q +clk_core +D through u_sync_ctrl.u_stage1 +FAIL, core register' \
    'u_sync_ctrl.u_stage1 .*FAIL, feeds core register frame_q'
REACH_NETLIST=$cases/reach_bad_feed.v expect bad-feed fail \
    'scale_q +clk_div +D through u_sync_ctrl.u_stage1 +FAIL, feeds core register frame_q'
REACH_NETLIST=$cases/reach_bad_stage.v expect bad-stage fail \
    'FAIL, synchronizer u_sync_run.u_stage0 drives .*u_frame_and/A'

# Inputs that stop the check
REACH_NETLIST=$cases/reach_good.v REACH_ARCS=0 expect no-arcs error 'no register is reached'
REACH_NETLIST=$cases/missing.v expect no-netlist error 'no file .*missing.v'
REACH_NETLIST=$cases/reach_good.v REACH_LIBERTY="$REACH_LIBERTY $cases/missing.lib" expect no-liberty error \
    'no file .*missing.lib'
REACH_NETLIST=$cases/reach_good.v REACH_LIBERTY="$(asap7_libs SS LVT | sed 's/ [^ ]*SEQ[^ ]*//')" \
    expect unmapped error 'instances have no Liberty cell'
REACH_NETLIST=$cases/reach_good.v REACH_SDC=$cases/missing.sdc expect no-sdc error 'no file .*missing.sdc'
REACH_NETLIST=$cases/reach_good.v REACH_TIMER=$out/missing/sta expect no-timer error 'no timer'

# FFT, the flow's synthesis at the slow corner. The step fft-synth-reduced builds the netlist.
export FFT_SIZE=reduced
netlist=$("$root/tests/cases/fft/flow/flow.sh" reduced --where)/results/asap7/fft_reduced/base/1_2_yosys.v
macro_libs=""
for macro in $(grep -ohE '\bfakeram7_[0-9]+x[0-9]+\b' "$netlist" 2>/dev/null | sort -u); do
    macro_libs+=" $FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib"
done
REACH_NETLIST=$netlist REACH_TOP=fft_top REACH_LIBERTY="$(asap7_libs SS "LVT RVT SLVT")$macro_libs" \
    REACH_SDC=$root/tests/cases/fft/flow/func.sdc expect fft pass 'u_sync_run.u_stage0 +clk_core'

# FEC, the flow's synthesis at the slow corner
export FEC_SIZE=reduced
if NUM_CORES=${REACH_CORES:-2} "$root/tests/cases/fec/flow/flow.sh" reduced synth >"$out/fec-synth.log" 2>&1; then
    netlist=$("$root/tests/cases/fec/flow/flow.sh" reduced --where)/results/ihp-sg13g2/fec_reduced/base/1_2_yosys.v
    lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
    REACH_NETLIST=$netlist REACH_TOP=fec_top \
        REACH_LIBERTY="$lib/sg13g2_stdcell_slow_1p08V_125C.lib $lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib" \
        REACH_SDC=$root/tests/cases/fec/flow/func.sdc expect fec pass 'u_sync_run.u_stage0 +clk_core'
else
    echo "FAILED fec: the flow's synthesis stopped, see $out/fec-synth.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
((failed == 0))
