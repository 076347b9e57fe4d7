# FFT test block from the stock ORFS flow, full or reduced size

include = ["signoff/fft.limits.toml", "signoff/fft.common.toml"]
name = "fft-$size"
design = "$design"

[vars]
size = "reduced"
design = "tests/cases/fft/flow/reduced.json"
work = "build/fft/reduced/current"

[files]
synth = "$work/results/asap7/fft_$size/base/1_2_yosys.v"
odb = "$work/results/asap7/fft_$size/base/6_final.odb"
gds = "$work/results/asap7/fft_$size/base/6_final.gds"
