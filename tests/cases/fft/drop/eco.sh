#!/usr/bin/env bash
# ECO netlist of the drop, proven and counted: eco.sh full|reduced RTL_DIR OUT_DIR
set -euo pipefail

if [ $# -ne 3 ] || [[ ! $1 =~ ^(full|reduced)$ ]]; then
    echo "usage: $0 full|reduced RTL_DIR OUT_DIR" >&2
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
flow=$root/tests/cases/fft/flow/flow.sh
size=$1
rtl=$2
out=$3
cores=${NUM_CORES:-4}
: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}"
mkdir -p "$out"

bash "$here/apply.sh" "$rtl"

# The frozen start's own synthesis
frozen_work=$("$flow" "$size" --where)
frozen=$frozen_work/results/asap7/fft_$size/base/1_2_yosys.v
if [ ! -f "$frozen" ]; then
    NUM_CORES=$cores "$flow" "$size" synth
fi

# flow.sh names its work folder by the RTL, so a synthesis of the changed RTL and the ECO start would
# share one. The synthesis runs there first and is then moved to build/fft-drop/synth, which leaves
# the folder to the ECO start.
drop_work=$(FFT_RTL_DIR=$rtl "$flow" "$size" --where)
synth_dir=$root/build/fft-drop/synth/$size/$(basename "$drop_work")
reference=$synth_dir/results/asap7/fft_$size/base/1_2_yosys.v
if [ ! -f "$reference" ]; then
    if [ -e "$drop_work" ]; then
        echo "eco.sh: $drop_work exists, but $reference does not." >&2
        echo "eco.sh: that folder belongs to the ECO start. If it holds a synthesis of the changed RTL," >&2
        echo "eco.sh: move it to $synth_dir, else remove it." >&2
        exit 1
    fi
    # flow.sh points build/fft/SIZE/current at its folder, which other checks read as the start
    current=$root/build/fft/$size/current
    previous=$(readlink "$current" || true)
    FFT_RTL_DIR=$rtl NUM_CORES=$cores "$flow" "$size" synth
    mkdir -p "$(dirname "$synth_dir")"
    mv "$drop_work" "$synth_dir"
    if [ -n "$previous" ]; then
        ln -sfn "$previous" "$current"
    else
        rm -f "$current"
    fi
fi

# Liberty of the masters used. Synthesis maps to LVT alone.
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
logic=()
for group in AO INVBUF OA SIMPLE; do
    logic+=("$(ls "$nldm"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz)")
done
boxes=("$(ls "$nldm"/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)")
for macro in $(grep -ohE '\bfakeram7_[0-9]+x[0-9]+\b' "$rtl"/*.sv | sort -u); do
    boxes+=("$nldm/$macro.lib")
done
liberty=()
for file in "${logic[@]}" "${boxes[@]}"; do
    [ -f "$file" ] || { echo "eco.sh: no Liberty file $file" >&2; exit 1; }
    liberty+=(--liberty "$file")
done

# ORFS copies the netlist with its date and make compares dates, so an unchanged netlist keeps its file
eco=$out/eco.v
python3 "$here/eco.py" "$frozen" "$reference" "${liberty[@]}" --out "$out/eco.v.new" \
    --pairs "$out/pairs.txt" --points "$out/points.txt" | tee "$out/eco.txt"
if cmp -s "$out/eco.v.new" "$eco"; then
    rm "$out/eco.v.new"
else
    mv "$out/eco.v.new" "$eco"
fi

# Structural count against the frozen netlist. The band of 200 to 600 cells is the full-size block's.
python3 "$root/flow/netlist_change.py" "$frozen" "$eco" "${liberty[@]}" | tee "$out/count.txt"
changed=$(awk '$1 == "changed" { print $2 }' "$out/count.txt")
if [ -z "$changed" ]; then
    echo "eco.sh: no count in $out/count.txt" >&2
    exit 1
fi
if [ "$size" = full ] && { [ "$changed" -lt 200 ] || [ "$changed" -gt 600 ]; }; then
    echo "eco.sh: the ECO netlist changes $changed cells of the frozen netlist, outside 200 to 600" >&2
    exit 1
fi

# Proof against the synthesis of the changed RTL, skipped when its inputs are those of a passed proof
stamp=$(cat "$reference" "$eco" "$out/pairs.txt" "$out/points.txt" "$here/prove.py" | sha256sum | cut -c1-16)
if grep -qx "passed $stamp" "$out/proof.stamp" 2>/dev/null; then
    echo "eco.sh: the proof of these very netlists passed before"
    cat "$out/proof.txt"
else
    rm -f "$out/proof.stamp"
    arguments=()
    for file in "${logic[@]}"; do arguments+=(--logic "$file"); done
    for file in "${boxes[@]}"; do arguments+=(--boxes "$file"); done
    python3 "$here/prove.py" "$reference" "$eco" --pairs "$out/pairs.txt" --points "$out/points.txt" \
        --work "$out/proof" "${arguments[@]}" | tee "$out/proof.txt"
    echo "passed $stamp" > "$out/proof.stamp"
fi

# A work folder left from an earlier run must hold this very netlist
started=$drop_work/results/asap7/fft_$size/base/1_2_yosys.v
if [ -e "$started" ] && ! cmp -s "$started" "$eco"; then
    echo "eco.sh: $started is not the ECO netlist $eco." >&2
    echo "eco.sh: flow.sh names the folder by the RTL alone, so that start was built from another netlist." >&2
    echo "eco.sh: remove $drop_work to build the start from this one." >&2
    exit 1
fi
echo "eco.sh: $eco is proven equal to $reference and changes $changed cells"
