#!/usr/bin/env bash
# Smoke test of the FEC block in Verilator: run.sh [full|reduced] [RTL_DIR]
set -u

usage="usage: $0 [full|reduced] [RTL_DIR]"
config=${1:-reduced}
case "$config" in
  full)    defines=() ;;
  reduced) defines=(-DFEC_REDUCED) ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
out=${FEC_SIM_DIR:-$root/build/fec-rtl/sim}/$config
rtl=$here/../rtl

# Another RTL folder, with its own cell and macro models, so that the
# testbench can be seen to fail on a revision that breaks a rule
if [ -n "${2:-}" ]; then
  rtl=$(cd "$2" && pwd) || exit 2
  out=$out-given
fi
mkdir -p "$out"

sim_jobs=${FEC_SIM_JOBS:-4}
# shellcheck source=../../../lib/bench.sh
source "$root/tests/lib/bench.sh"

# SRAM model
if verilate sram_model_tb "$out/sram_obj" "$here/sram_model_tb.sv" "$rtl"/macros/*.v; then
  timeout 60 "$out/sram_obj/Vsram_model_tb" > "$out/sram.log" 2>&1
  record "sram model" "$out/sram.log" $?
else
  failed=$((failed + 1))
  echo "FAIL  sram model: build failed, see $out/sram_obj.log"
fi

# Block, every test at both divider phases, and the stream on clk_ref too
runs=()
seed=1
for test in stream early_stop max_iter saturation config core_reset ctrl_reset; do
  for divider in 0 1; do
    runs+=("+test=$test +seed=$seed +divider=$divider")
    seed=$((seed + 1))
  done
done
runs+=("+test=stream +seed=$seed +divider=0 +clk_sel=1 +ref_period_ns=13.0")
runs+=("+test=stream +seed=$((seed + 1)) +divider=1 +clk_sel=1 +ref_period_ns=13.0")
runs+=("+test=core_reset +seed=$((seed + 2)) +divider=1 +clk_sel=1 +ref_period_ns=7.0")

sources=("$here/fec_tb.sv" "$rtl"/*.sv "$rtl/cells_sim.v" "$rtl"/macros/*.v)
if verilate fec_tb "$out/fec_obj" "${defines[@]}" "${sources[@]}"; then
  for args in "${runs[@]}"; do
    name=${args//+/}
    log=$out/${name// /_}.log
    # shellcheck disable=SC2086
    timeout 900 "$out/fec_obj/Vfec_tb" $args +period_ns=10.0 > "$log" 2>&1
    record "$name" "$log" $?
  done
else
  failed=$((failed + ${#runs[@]}))
  echo "FAIL  fec_tb: build failed, see $out/fec_obj.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
