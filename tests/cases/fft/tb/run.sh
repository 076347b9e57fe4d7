#!/usr/bin/env bash
# Smoke test of the FFT block in Verilator: run.sh [full|reduced] [frozen|drop] [RTL_DIR]
set -u

usage="usage: $0 [full|reduced] [frozen|drop] [RTL_DIR]"
config=${1:-reduced}
case "$config" in
  full)    defines=() ;;
  reduced) defines=(-DFFT_REDUCED) ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
sim=${FFT_SIM_DIR:-$root/build/fft-rtl/sim}

# The model follows the frozen RTL or the netlist drop. The drop's RTL is
# applied into the build folder unless an RTL folder is given.
model=${2:-frozen}
case "$model" in
  frozen) out=$sim/$config rtl=$here/../rtl plusargs=() ;;
  drop)   out=$sim/$config-drop rtl=$out/rtl plusargs=(+drop) ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
if [ -n "${3:-}" ]; then
  rtl=$(cd "$3" && pwd) || exit 2
  out=$out-given
elif [ "$model" = drop ]; then
  mkdir -p "$out"
  if ! bash "$here/../drop/apply.sh" "$rtl" > "$out/apply.log" 2>&1; then
    cat "$out/apply.log"
    echo "FAIL  drop: the patch does not apply"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi
mkdir -p "$out"

sim_jobs=${FFT_SIM_JOBS:-4}
# shellcheck source=../../../lib/bench.sh
source "$root/tests/lib/bench.sh"

# SRAM models
if verilate sram_model_tb "$out/sram_obj" "$here/sram_model_tb.sv" "$rtl"/macros/*.v; then
  timeout 60 "$out/sram_obj/Vsram_model_tb" > "$out/sram.log" 2>&1
  record "sram models" "$out/sram.log" $?
else
  failed=$((failed + 1))
  echo "FAIL  sram models: build failed, see $out/sram_obj.log"
fi

# Block
runs=(
  "+test=stream +seed=1"
  "+test=stream +seed=2 +clk_sel=1 +ref_period_ns=2.0"
  "+test=schedule +seed=3"
  "+test=core_reset +seed=4"
  "+test=ctrl_reset +seed=5"
  "+test=stream +seed=6 +gap=0"
)

# The kit cell models are not part of the drop and always come from the frozen folder
if verilate fft_tb "$out/fft_obj" "${defines[@]}" "$here/fft_tb.sv" "$rtl"/*.sv \
     "$here/../rtl/cells_sim.v" "$rtl"/macros/*.v; then
  for args in "${runs[@]}"; do
    name=${args//+/}
    log=$out/${name// /_}.log
    # shellcheck disable=SC2086
    timeout 600 "$out/fft_obj/Vfft_tb" $args "${plusargs[@]}" +period_ns=1.0 > "$log" 2>&1
    record "$name" "$log" $?
  done
else
  failed=$((failed + 1))
  echo "FAIL  fft_tb: build failed, see $out/fft_obj.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
