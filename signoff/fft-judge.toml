# FFT test block judged after recoup: the result, the null run or the start against the start

include = ["signoff/fft.limits.toml", "signoff/fft.common.toml"]
name = "fft-$size-judge"
design = "$design"

[vars]
size = "reduced"
design = "tests/cases/fft/flow/reduced.json"
odb = ""
start_odb = ""
start_netlist = ""
gds = ""

[files]
synth = "$start_netlist"
odb = "$odb"
gds = "$gds"

[frozen]
start = "$start_odb"
keep = ["logic"]
