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
