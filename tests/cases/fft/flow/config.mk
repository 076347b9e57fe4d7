# ORFS settings for fft_top on ASAP7

FFT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FFT_HOME := $(abspath $(FFT_FLOW)/..)
FFT_SIZE ?= reduced
export FFT_SIZE

export PLATFORM        = asap7
export DESIGN_NAME     = fft_top
export DESIGN_NICKNAME = fft_$(FFT_SIZE)

# Sources and macros
export VERILOG_FILES = $(sort $(wildcard $(FFT_HOME)/rtl/*.sv))
FFT_MACROS := $(sort $(shell grep -ohE '\bfakeram7_[0-9]+x[0-9]+\b' $(VERILOG_FILES)))
FFT_MACRO_LIBS = $(foreach macro,$(FFT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(FFT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(FFT_MACRO_LIBS)

export FFT_SDC = $(FFT_FLOW)/func.sdc
export SDC_FILE = $(FFT_SDC)
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -n 's/^set clk_period_$(FFT_SIZE) //p' $(FFT_SDC))

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FFT_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FFT_MACRO_LIBS)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The largest twiddle table is a 256 x 32 ROM, which maps to logic.
export SYNTH_MEMORY_MAX_BITS = 8192
ifeq ($(FFT_SIZE),reduced)
export VERILOG_DEFINES = -D FFT_REDUCED
endif

# Floorplan
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export MACRO_PLACEMENT_TCL = $(FFT_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 2 2
export PRE_FLOORPLAN_TCL = $(FFT_FLOW)/dont_touch.tcl
export POST_PDN_TCL = $(FFT_FLOW)/post_pdn.tcl
ifeq ($(FFT_SIZE),full)
export CORE_UTILIZATION = 62
else
export CORE_UTILIZATION = 35
endif

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export PRE_GLOBAL_PLACE_TCL = $(FFT_FLOW)/pre_gpl.tcl
export POST_GLOBAL_PLACE_TCL = $(FFT_FLOW)/post_gpl.tcl

# Clock tree and timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FFT_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(FFT_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
# Attempt 12 met the slew and capacitance limits on global-route parasitics but broke the slew limit
# at 1,036 pins after detailed routing. Repair to 80% of each limit, for headroom against that change.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Global route and power recovery. Recovery runs in post_grt.tcl, which repairs setup after it where
# it made endpoints fail, and the electrical limits after that.
export RECOVER_POWER = 0
export PRE_GLOBAL_ROUTE_TCL = $(FFT_FLOW)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FFT_FLOW)/post_grt.tcl

# Reports
export SKIP_REPORT_METRICS = 1
