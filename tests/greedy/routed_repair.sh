#!/bin/bash
# Setup repair of the greedy script on the routed development block, which fails setup at the slow
# corner under its own SDC: routed_repair.sh START_DIR OUT
# START_DIR holds the block's inputs.tcl and recoup's extraction (spef/).

root=$(cd "$(dirname "$0")/../.." && pwd)
start=$1
out=$2
rc=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/setRC.tcl
database=$(sed -n 's/^odb //p' "$start/inputs.tcl")

rm -rf "$out"
mkdir -p "$out"
if [ ! -f "$database" ] || [ ! -f "$start/spef/WC.spef" ]; then
    echo "FAIL routed_repair: no start database or extraction in $start"
    echo "FAIL routed_repair_control: no start database or extraction in $start"
    exit 0
fi
printf '# recoup snapshot 1 held.tsv\nnet\tkind\nclk\tclock\n' > "$out/held.tsv"

# setup_stage FLOW_DIR DIR: the repair's first session on the start database
setup_stage() {
    mkdir -p "$2"
    GREEDY_RUN=$start GREEDY_DB=$database GREEDY_SPEF_DIR=$start/spef GREEDY_HELD=$out/held.tsv \
        GREEDY_OUT=$2 GREEDY_THREADS=1 GREEDY_RC=$rc GREEDY_SETUP_MARGIN=0 GREEDY_HOLD_MARGIN=0 \
        GREEDY_SLEW_MARGIN=0 GREEDY_CAP_MARGIN=0 GREEDY_STAGE=setup \
        timeout 600 openroad -no_init -no_splash -exit "$1/greedy_repair.tcl" > "$2/session.log" 2>&1
}

setup_stage "$root/flow" "$out/fixed"
status=$?
before=$(awk -F'\t' '$1 == "setup WNS before" { print $2 }' "$out/fixed/setup.tsv" 2>/dev/null)
moves=$(grep -hoE 'RSZ-00(43|51)\] (Swapped pins on|Resized) [0-9]+' "$out/fixed/session.log" | grep -oE '[0-9]+$' \
        | awk '{ total += $1 } END { print total + 0 }')
if [ $status -ne 0 ]; then
    echo "FAIL routed_repair: the setup session ended with status $status ($(grep -m 1 -E 'Signal|ERROR' "$out/fixed/session.log"))"
elif [ ! -f "$out/fixed/setup.odb" ] || [ -z "$before" ]; then
    echo "FAIL routed_repair: the setup session wrote no database or figures"
elif ! awk -v wns="$before" 'BEGIN { exit !(wns < 0) }'; then
    echo "FAIL routed_repair: the start does not fail setup (WNS $before ps), so the repair made no move"
elif [ "$moves" -eq 0 ]; then
    echo "FAIL routed_repair: the repair made no move at setup WNS $before ps"
else
    echo "PASS routed_repair: $moves sizes and pin swaps at setup WNS $before ps, exit 0"
fi

# Control: a copy of the repair without the incremental route and with the stock move sequence
control=$out/control
mkdir -p "$control/flow" "$control/tcl" "$control/etc"
cp "$root"/tcl/*.tcl "$control/tcl/"
cp "$root"/etc/* "$control/etc/"
sed -e '/^ *global_route -start_incremental$/d' -e 's/ -sequence vt_swap,sizeup,swap//' \
    "$root/flow/greedy_repair.tcl" > "$control/flow/greedy_repair.tcl"
if grep -q 'start_incremental\|-sequence' <(sed -n '/^proc greedy::setup_stage/,/^}/p' "$control/flow/greedy_repair.tcl"); then
    echo "FAIL routed_repair_control: the copy still holds the workaround"
    exit 0
fi
setup_stage "$control/flow" "$out/control_run"
status=$?
if [ $status -ne 0 ] && grep -q 'Signal 11' "$out/control_run/session.log"; then
    echo "PASS routed_repair_control: the stock sequence crashes without the incremental route (status $status, signal 11)"
else
    echo "FAIL routed_repair_control: the stock sequence ran (status $status), so the case no longer shows the crash"
fi
