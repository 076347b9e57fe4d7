#!/bin/bash
# Constraint checks of signoff on the reduced start, with the SDC of this tree
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/fft/reduced/current
if [ ! -f $work/results/asap7/fft_reduced/base/6_final.odb ]; then
    echo "no reduced start at $work"
    exit 1
fi
signoff run signoff/fft.toml --only sdc,constrained,exceptions -D size=reduced \
    -D design=tests/cases/fft/flow/reduced.json -D work=$work --out build/faults-sdc
