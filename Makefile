# recoup build, tests and block runs

SHELL := /bin/bash
BUILD ?= build
JOBS ?= 4

.PHONY: all engine test test-engine test-fft-rtl test-fft-drop-rtl test-fec-rtl test-fec-ports test-tcl test-layout test-judge \
	test-e2e test-netlist-change test-netlist-eco test-reset-reach

all: engine

engine:
	cmake -S engine -B $(BUILD)/engine -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build $(BUILD)/engine -j$(JOBS)

test:
	bash tests/run_all.sh

test-engine: engine
	ctest --test-dir $(BUILD)/engine --output-on-failure

test-fft-rtl:
	bash tests/cases/fft/tb/run.sh reduced

test-fft-drop-rtl:
	bash tests/cases/fft/tb/run.sh reduced drop

test-fec-rtl:
	bash tests/cases/fec/tb/run.sh reduced

test-fec-ports:
	bash tests/cases/fec/tb/synth.sh reduced $(BUILD)/fec-synth/reduced
	python3 tests/cases/fec/tb/port_fanout.py $(BUILD)/fec-synth/reduced/netlist.v

# The FFT's netlist comes from the flow's own synthesis, which this target builds when it is missing
test-reset-reach:
	tests/cases/fft/flow/flow.sh reduced synth
	bash tests/reset_reach/run.sh

test-netlist-change:
	bash tests/netlist_change/run.sh

test-netlist-eco:
	bash tests/netlist_eco/run.sh

test-tcl: engine devblock
	bash tests/tcl/run_tests.sh

# The replay and fill cases run side by side, and the fill cases' output follows
test-layout: devblock ihpblock
	@mkdir -p $(BUILD)/tcl-layout-fill
	bash tests/layout/fill.sh >$(BUILD)/tcl-layout-fill/fill.log 2>&1 & fill_job=$$!; \
	bash tests/layout/run.sh; replay=$$?; wait $$fill_job; fill=$$?; cat $(BUILD)/tcl-layout-fill/fill.log; \
	[ $$replay -eq 0 ] && [ $$fill -eq 0 ]

test-judge: devblock
	bash tests/judge/run.sh

test-e2e: engine
	bash tests/e2e/run.sh fft reduced

-include mk/*.mk
