# FFT test block from the stock ORFS flow, full or reduced size

include = "signoff/fft.limits.toml"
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

[[mode]]
name = "func"
sdc = ["tests/cases/fft/flow/func.sdc"]
vars = { FFT_SIZE = "$size" }

[[mode]]
name = "ref"
sdc = ["tests/cases/fft/flow/ref.sdc"]
vars = { FFT_SIZE = "$size" }

[[macro]]
name = "fakeram7_128x64"
model = ["tests/cases/fft/rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/fft/rtl/macros/fakeram7_256x32.v"]

[[allow]]
what = "latch"
names = ["u_reorder.u_latch_array.*"]
reason = "the reorder buffer's second page is a latch array"
