# Layer capacity and the power report for global routing

# The flow's power recovery calls report_power without -scene, which stops a run with two corners
# (STA-0103). A call without a scene reports the slow corner instead.
if {[info procs ::flow_report_power] eq ""} {
    rename ::report_power ::flow_report_power
    proc ::report_power {args} {
        if {"-scene" ni $args} {
            lappend args -scene slow
        }
        ::flow_report_power {*}$args
    }
}

# Crowding Metal2 slows detailed routing most on this kit. A steep cut there and on Metal3 moves wire up.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
