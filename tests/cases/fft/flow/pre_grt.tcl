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

# With the platform's 25% capacity cut, the global router kept overflow at the arrays' edges after 30
# rounds; with a 10% cut it routed, but the detailed router then met 21,782 violations in its first pass,
# since the cut hid demand that the arrays' pins could not meet. The arrays now leave a free row after each
# word, and a 20% cut stands between the two.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
