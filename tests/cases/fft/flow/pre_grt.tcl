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

# The arrays' outputs leave their rows sideways, and with the platform's 25% capacity cut the global router
# still had overflow at the arrays' edges after 30 rounds. A 10% cut is left for the detailed router to settle.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
