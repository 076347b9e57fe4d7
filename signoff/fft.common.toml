# FFT test block: modes, macros and allowed structures shared by every configuration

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
names = ["u_reorder.g_half*.u_latch_array.*"]
reason = "the reorder buffer's second page is a latch array"
