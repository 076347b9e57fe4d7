# FEC test block judged after recoup: the result, the null run or the start against the start

include = ["signoff/fec.limits.toml", "signoff/fec.common.toml"]
name = "fec-$size-judge"
design = "$design"

[vars]
size = "reduced"
design = "tests/cases/fec/flow/reduced.json"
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
