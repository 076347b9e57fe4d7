# FEC test block from the stock ORFS flow, full or reduced size

include = ["signoff/fec.limits.toml", "signoff/fec.common.toml"]
name = "fec-$size"
design = "$design"

[vars]
size = "reduced"
design = "tests/cases/fec/flow/reduced.json"
work = "build/fec/reduced/current"

[files]
synth = "$work/results/ihp-sg13g2/fec_$size/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/fec_$size/base/6_final.odb"
gds = "$work/results/ihp-sg13g2/fec_$size/base/6_final.gds"
