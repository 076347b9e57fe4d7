# FFT test block: stock ORFS start and its sign-off

FFT_FLOW := tests/cases/fft/flow/flow.sh
FFT_CHECKS ?= timing,placement,routing,logic
FFT_FULL_CORES ?= 8
FFT_REDUCED_CORES ?= 4

.PHONY: fft-start fft-start-reduced fft-signoff fft-signoff-reduced

# A start is rebuilt only when its inputs change, since the work folder is named by their hash.
fft-start:
	@mkdir -p build/fft
	NUM_CORES=$(FFT_FULL_CORES) $(FFT_FLOW) full
	NUM_CORES=$(FFT_FULL_CORES) $(FFT_FLOW) full report

fft-start-reduced:
	@mkdir -p build/fft
	NUM_CORES=$(FFT_REDUCED_CORES) $(FFT_FLOW) reduced
	NUM_CORES=$(FFT_REDUCED_CORES) $(FFT_FLOW) reduced report

fft-signoff:
	signoff run signoff/fft.toml -j $(FFT_FULL_CORES) --only $(FFT_CHECKS) --out build/fft/signoff/full \
	    -D size=full -D design=tests/cases/fft/design.json -D work=$$($(FFT_FLOW) full --where)

fft-signoff-reduced:
	signoff run signoff/fft.toml -j $(FFT_REDUCED_CORES) --only $(FFT_CHECKS) --out build/fft/signoff/reduced \
	    -D size=reduced -D design=tests/cases/fft/flow/reduced.json -D work=$$($(FFT_FLOW) reduced --where)

.PHONY: fft-record fft-picture
# Start figures for the record: sign-off, then the judge's figures of every mode and corner
fft-record: fft-start fft-signoff
	flow/measure.sh build/fft/signoff/full build/fft/record/figures $(FFT_FULL_CORES)
	cat build/fft/record/figures/table.tsv

fft-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=400 PICTURE_DENSITY=1 PICTURE_PNG=runs/fft-start/placement.png \
	    PICTURE_ODB=$$($(FFT_FLOW) full --where)/results/asap7/fft_full/base/6_final.odb \
	    openroad -gui -no_init flow/picture.tcl

.PHONY: fft-recoup
# recoup, the null run and the judge on the full-size start, built from RTL when missing
fft-recoup: engine
	E2E_CORES=$(FFT_FULL_CORES) E2E_THREADS=$(FFT_FULL_CORES) bash tests/e2e/run.sh fft full

.PHONY: fft-drop-eco fft-drop-start
# Start of the netlist drop. The changed RTL (tests/cases/fft/drop/rtl.patch) arrives as an ECO netlist:
# the frozen start's netlist with the changed cones taken from a synthesis of the changed RTL, proven
# equal to that synthesis. ORFS takes it through SYNTH_NETLIST_FILES in place of synthesis, and the rest
# of the flow is the frozen one. FFT_DROP_TARGET=floorplan stops the flow there, with no report.
FFT_DROP_RTL := build/fft-drop/rtl
FFT_DROP_ECO := build/fft-drop/eco
FFT_DROP_TARGET ?=
FFT_DROP_FLOW = SYNTH_NETLIST_FILES=$(abspath $(FFT_DROP_ECO)/eco.v) FFT_RTL_DIR=$(FFT_DROP_RTL) \
    NUM_CORES=$(FFT_FULL_CORES) $(FFT_FLOW) full

fft-drop-eco:
	@mkdir -p build/fft
	NUM_CORES=$(FFT_FULL_CORES) bash tests/cases/fft/drop/eco.sh full $(FFT_DROP_RTL) $(FFT_DROP_ECO)

# ORFS takes the netlist again on every call, since the copy leaves it no synthesis checkpoint, and
# rebuilds every stage from 1_synth.odb on. A start whose last result exists and whose netlist is
# eco.v is therefore left alone.
FFT_DROP_RESULT = $(word 2,$(subst :, ,$(filter $(or $(FFT_DROP_TARGET),finish):%,\
    synth:1_synth floorplan:2_floorplan place:3_place cts:4_cts route:5_route finish:6_final)))

fft-drop-start: fft-drop-eco
	@[ -n "$(FFT_DROP_RESULT)" ] || { echo "fft-drop-start: unknown ORFS target $(FFT_DROP_TARGET)"; exit 1; }
	result=$$($(FFT_DROP_FLOW) --where)/results/asap7/fft_full/base; \
	if [ -f $$result/$(FFT_DROP_RESULT).odb ] && cmp -s $(FFT_DROP_ECO)/eco.v $$result/1_2_yosys.v; then \
	    echo "fft-drop-start: $$result/$(FFT_DROP_RESULT).odb is built from eco.v already"; \
	else \
	    $(FFT_DROP_FLOW) synth && cmp $(FFT_DROP_ECO)/eco.v $$result/1_2_yosys.v && \
	    $(FFT_DROP_FLOW) $(FFT_DROP_TARGET); \
	fi
	if [ -n "$(FFT_DROP_TARGET)" ]; then echo "fft-drop-start: no report, since the flow stopped after $(FFT_DROP_TARGET)"; \
	else $(FFT_DROP_FLOW) report; fi
