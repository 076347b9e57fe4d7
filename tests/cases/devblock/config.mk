# Development block: the flow's own gcd on ASAP7 with all three Vt flavours
export PLATFORM               = asap7
export DESIGN_NAME            = gcd
export DESIGN_NICKNAME        = gcd
export VERILOG_FILES          = $(FLOW_HOME)/designs/src/gcd/gcd.v
export SDC_FILE               = $(FLOW_HOME)/designs/asap7/gcd/constraint.sdc
export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export CORE_UTILIZATION       = 55
export CORE_ASPECT_RATIO      = 1
export CORE_MARGIN            = 0.5
export PLACE_DENSITY          = 0.45
export SKIP_LAST_GASP         = 1
