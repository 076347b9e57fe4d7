# FEC test block: stock ORFS start on IHP SG13G2 and its sign-off

FEC_FLOW := tests/cases/fec/flow/flow.sh
FEC_CHECKS ?= timing,placement,routing,logic
FEC_FULL_CORES ?= 8
FEC_REDUCED_CORES ?= 4

.PHONY: fec-start fec-start-reduced fec-signoff fec-signoff-reduced fec-record fec-picture fec-recoup

# A start is rebuilt only when its inputs change, since the work folder is named by their hash.
fec-start:
	NUM_CORES=$(FEC_FULL_CORES) $(FEC_FLOW) full
	NUM_CORES=$(FEC_FULL_CORES) $(FEC_FLOW) full report

fec-start-reduced:
	NUM_CORES=$(FEC_REDUCED_CORES) $(FEC_FLOW) reduced
	NUM_CORES=$(FEC_REDUCED_CORES) $(FEC_FLOW) reduced report

fec-signoff:
	signoff run signoff/fec.toml -j $(FEC_FULL_CORES) --only $(FEC_CHECKS) --out build/fec/signoff/full \
	    -D size=full -D design=tests/cases/fec/design.json -D work=$$($(FEC_FLOW) full --where)

fec-signoff-reduced:
	signoff run signoff/fec.toml -j $(FEC_REDUCED_CORES) --only $(FEC_CHECKS) --out build/fec/signoff/reduced \
	    -D size=reduced -D design=tests/cases/fec/flow/reduced.json -D work=$$($(FEC_FLOW) reduced --where)

# Start figures for the record: sign-off, then the judge's figures of every mode and corner
fec-record: fec-start fec-signoff
	flow/measure.sh build/fec/signoff/full build/fec/record/figures $(FEC_FULL_CORES)
	cat build/fec/record/figures/table.tsv

fec-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=800 PICTURE_DENSITY=1 PICTURE_PNG=runs/fec-start/placement.png \
	    PICTURE_ODB=$$($(FEC_FLOW) full --where)/results/ihp-sg13g2/fec_full/base/6_final.odb \
	    openroad -gui -no_init flow/picture.tcl

# recoup, the null run and the judge on the full-size start, built from RTL when missing. The leakage
# bar is below the start, and below the greedy baseline's figures when E2E_BASELINE names them.
fec-recoup: engine
	E2E_CORES=$(FEC_FULL_CORES) E2E_THREADS=$(FEC_FULL_CORES) bash tests/e2e/run.sh fec full
