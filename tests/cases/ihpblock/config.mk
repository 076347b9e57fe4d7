# IHP development block: the flow's own gcd on IHP SG13G2, for the antenna layout case
export PLATFORM               = ihp-sg13g2
export DESIGN_NAME            = gcd
export DESIGN_NICKNAME        = gcd
export VERILOG_FILES          = $(FLOW_HOME)/designs/src/gcd/gcd.v
export SDC_FILE               = $(FLOW_HOME)/designs/ihp-sg13g2/gcd/constraint.sdc
export CORE_UTILIZATION       = 20
export PLACE_DENSITY          = 0.88
export TNS_END_PERCENT        = 100
export SKIP_LAST_GASP         = 1

# Plain fill, since the kit's decap cells break M1.b in sign-off's DRC
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2

# The platform's tracks miss the cells' grid, which makes pin access slow in every
# ECO route. These follow the site (0.48 um) and the row pitch (0.42 um).
export MAKE_TRACKS            = $(DESIGN_DIR)/make_tracks.tcl
export FASTROUTE_TCL          = $(DESIGN_DIR)/fastroute.tcl
