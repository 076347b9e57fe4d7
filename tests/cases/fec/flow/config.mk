# ORFS settings for fec_top on IHP SG13G2

FEC_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FEC_HOME := $(abspath $(FEC_FLOW)/..)
FEC_SIZE ?= reduced
export FEC_SIZE

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = fec_top
export DESIGN_NICKNAME = fec_$(FEC_SIZE)

# Sources and SRAMs
export VERILOG_FILES = $(sort $(wildcard $(FEC_HOME)/rtl/*.sv))
FEC_SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(FEC_SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(FEC_SRAM).gds
# The SRAM has no -40 C view. Its fast view at -55 C stands in at the fast corner. The flow reads
# run-time copies of the views with the output load limit mended (see sram_lib.tcl).
# PLATFORM_DIR is set only after this file is read.
FEC_SRAM_VIEWS = $(foreach view,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(FLOW_HOME)/platforms/$(PLATFORM)/lib/$(FEC_SRAM)_$(view).lib)
FEC_SRAM_LIBS = $(WORK_HOME)/lib
FEC_SRAM_MADE := $(shell tclsh $(FEC_FLOW)/sram_lib.tcl $(FEC_SRAM_LIBS) $(FEC_SRAM_VIEWS) || echo failed)
ifneq ($(FEC_SRAM_MADE),)
$(error sram_lib.tcl could not write the SRAM views: $(FEC_SRAM_MADE))
endif
export ADDITIONAL_SLOW_LIBS = $(FEC_SRAM_LIBS)/$(FEC_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(FEC_SRAM_LIBS)/$(FEC_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(FEC_SRAM_LIBS)/$(FEC_SRAM)_typ_1p20V_25C.lib

export FEC_SDC = $(FEC_FLOW)/func.sdc
export SDC_FILE = $(FEC_SDC)
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk '/^set clk_period_$(FEC_SIZE) /{print $$3 * 1000}' $(FEC_SDC))

# Libraries and corners
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
ifeq ($(FEC_SIZE),reduced)
export VERILOG_DEFINES = -D FEC_REDUCED
endif

# Floorplan. The four SRAMs of a bank stand in a row along the bottom or top edge, which sets the core's
# width. Its height gives about 65% utilization once the tree and repairs are in (see the block's README).
export REMOVE_ABC_BUFFERS = 1
ifeq ($(FEC_SIZE),full)
export DIE_AREA  = 0 0 3274.56 623.70
export CORE_AREA = 17.28 18.90 3257.28 604.80
else
export DIE_AREA  = 0 0 864.48 347.76
export CORE_AREA = 17.28 18.90 847.20 328.86
endif
export MACRO_PLACEMENT_TCL = $(FEC_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PRE_FLOORPLAN_TCL = $(FEC_FLOW)/dont_touch.tcl
export MAKE_TRACKS = $(FEC_FLOW)/tracks.tcl
# Wire parasitics fitted to this block's extraction, with sign-off's corner spread (see layer_rc.tcl)
export LAYER_PARASITICS_FILE = $(FEC_FLOW)/layer_rc.tcl
export FASTROUTE_TCL = $(FEC_FLOW)/fastroute.tcl
export TAPCELL_TCL = $(FEC_FLOW)/tapcell.tcl
export PDN_TCL = $(FEC_FLOW)/pdn.tcl
export POST_PDN_TCL = $(FEC_FLOW)/post_pdn.tcl

# Placement. The SRAM rows cover the bottom and top edges, so the ports go on the left and right ones.
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:*
export PLACE_DENSITY_LB_ADDON = 0.15
export PRE_GLOBAL_PLACE_TCL = $(FEC_FLOW)/pre_gpl.tcl
export POST_GLOBAL_PLACE_TCL = $(FEC_FLOW)/post_gpl.tcl

# Clock tree and timing repair. Liberty's fanout limit of 8 binds the tree as well, so the leaves take
# at most 8 sinks.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FEC_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(FEC_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Global route and power recovery, run in post_grt.tcl (see there)
export RECOVER_POWER = 0
export PRE_GLOBAL_ROUTE_TCL = $(FEC_FLOW)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FEC_FLOW)/post_grt.tcl

# Finish. The kit's decap cells break M1.b in sign-off's DRC, so the filler is plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Reports
export SKIP_REPORT_METRICS = 1
