# Greedy baseline: a block owner's downsizing and buffer removal, replayed and repaired

GREEDY_THREADS ?= 4
GREEDY_ARGS ?=
GREEDY_FFT_OUT := build/greedy/fft-reduced
FFT_CONFIG := tests/cases/fft/flow/config.mk

# The FFT's own repair margins, read from its flow settings
fft_setting = $(shell sed -n 's/^export $(1) *= *//p' $(FFT_CONFIG))

.PHONY: greedy greedy-reduced-fft greedy-reduced-fft-judge

greedy:
	@if [ -z "$(INPUTS)" ] || [ -z "$(OUT)" ]; then \
	    echo "usage: make greedy INPUTS=BLOCK.tcl OUT=DIR [GREEDY_THREADS=N] [GREEDY_ARGS='--hold-margin 15 ...']"; \
	    exit 2; \
	fi
	flow/greedy.sh --inputs $(INPUTS) --out $(OUT) --threads $(GREEDY_THREADS) $(GREEDY_ARGS)

greedy-reduced-fft:
	$(MAKE) fft-start-reduced FFT_REDUCED_CORES=$(GREEDY_THREADS)
	rm -rf $(GREEDY_FFT_OUT)
	tests/cases/fft/flow/recoup_inputs.sh reduced $(GREEDY_FFT_OUT)
	flow/greedy.sh --inputs $(GREEDY_FFT_OUT)/inputs.tcl --out $(GREEDY_FFT_OUT)/run --threads $(GREEDY_THREADS) \
	    --setup-margin $(call fft_setting,SETUP_SLACK_MARGIN) --hold-margin $(call fft_setting,HOLD_SLACK_MARGIN) \
	    --slew-margin $(call fft_setting,SLEW_MARGIN) --cap-margin $(call fft_setting,CAP_MARGIN) \
	    --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl $(GREEDY_ARGS)

# Null run of every net the repaired result changed, and the judge with DRC left out as in CI
greedy-reduced-fft-judge:
	rm -rf $(GREEDY_FFT_OUT)/null $(GREEDY_FFT_OUT)/judge
	RECOUP_THREADS=$(GREEDY_THREADS) flow/null_run.sh --inputs $(GREEDY_FFT_OUT)/inputs.tcl \
	    --nets $(GREEDY_FFT_OUT)/run/repaired/nets.txt --out $(GREEDY_FFT_OUT)/null
	start=$$(tests/cases/fft/flow/flow.sh reduced --where)/results/asap7/fft_reduced/base; \
	flow/judge.sh --config signoff/fft-judge.toml --define size=reduced --define design=tests/cases/fft/flow/reduced.json \
	    --start $$start/6_final.odb --start-netlist $$start/1_2_yosys.v \
	    --result $(GREEDY_FFT_OUT)/run/repaired/result.odb --null $(GREEDY_FFT_OUT)/null/result.odb \
	    --leakage-pct 0 --out $(GREEDY_FFT_OUT)/judge -j $(GREEDY_THREADS) \
	    --leave-out "drc=run at full size only, as in CI"

# The FEC's own repair margins and wire figures. Its flow gives the margins in the library's ns,
# and the script takes ps.
GREEDY_FEC_OUT := build/greedy/fec-full
FEC_CONFIG := tests/cases/fec/flow/config.mk
fec_setting = $(shell sed -n 's/^export $(1) *= *//p' $(FEC_CONFIG))
fec_ps = $(shell awk 'BEGIN { print $(call fec_setting,$(1)) * 1000 }')

.PHONY: greedy-fec greedy-fec-judge

greedy-fec:
	$(MAKE) fec-start
	rm -rf $(GREEDY_FEC_OUT)
	tests/cases/fec/flow/recoup_inputs.sh full $(GREEDY_FEC_OUT)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 flow/greedy.sh --inputs $(GREEDY_FEC_OUT)/inputs.tcl \
	    --out $(GREEDY_FEC_OUT)/run --threads $(GREEDY_THREADS) \
	    --setup-margin $(call fec_ps,SETUP_SLACK_MARGIN) --hold-margin $(call fec_ps,HOLD_SLACK_MARGIN) \
	    --slew-margin $(call fec_setting,SLEW_MARGIN) --cap-margin $(call fec_setting,CAP_MARGIN) \
	    --rc tests/cases/fec/flow/layer_rc.tcl $(GREEDY_ARGS)

# Null run and the judge with every bar, DRC and LVS in full as signoff runs them on IHP
greedy-fec-judge:
	rm -rf $(GREEDY_FEC_OUT)/null $(GREEDY_FEC_OUT)/judge
	RECOUP_THREADS=$(GREEDY_THREADS) flow/null_run.sh --inputs $(GREEDY_FEC_OUT)/inputs.tcl \
	    --nets $(GREEDY_FEC_OUT)/run/repaired/nets.txt --out $(GREEDY_FEC_OUT)/null
	start=$$(tests/cases/fec/flow/flow.sh full --where)/results/ihp-sg13g2/fec_full/base; \
	flow/judge.sh --config signoff/fec-judge.toml --define size=full --define design=tests/cases/fec/design.json \
	    --start $$start/6_final.odb --start-netlist $$start/1_2_yosys.v \
	    --result $(GREEDY_FEC_OUT)/run/repaired/result.odb --null $(GREEDY_FEC_OUT)/null/result.odb \
	    --leakage-pct 0 --out $(GREEDY_FEC_OUT)/judge -j $(GREEDY_THREADS) --parallel 2
