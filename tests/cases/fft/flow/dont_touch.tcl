# Dont-touch on the reset synchronizers, the control run synchronizer and the clock mux and divider

# The control run synchronizer's first stage is left free. Its input comes from the control domain, and
# hold repair cannot buffer a dont-touch cell's pin (RSZ-3009).
set held_cells {
    u_sync_core.u_stage0 u_sync_core.u_stage1
    u_sync_ctrl.u_stage0 u_sync_ctrl.u_stage1
    u_sync_run.u_stage1
    u_clkmux.u_mux u_clkmux.u_inv
    u_clkdiv.u_flop u_clkdiv.u_buf
}

# Only the nets inside these structures are held. The mux output, the divider output and the synchronizer
# outputs fan out to thousands of pins and must stay free for the clock tree and the reset buffering.
set held_pins {
    u_sync_core.u_stage1/D u_sync_ctrl.u_stage1/D u_sync_run.u_stage1/D
    u_clkmux.u_inv/Y
    u_clkdiv.u_buf/A
}

foreach name $held_cells {
    if {[llength [get_cells $name]] != 1} {
        error "dont_touch: no cell $name"
    }
}
set_dont_touch [get_cells $held_cells]

set held_nets {}
foreach name $held_pins {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        error "dont_touch: no pin $name"
    }
    lappend held_nets [get_nets -of_objects $pin]
}
set_dont_touch $held_nets

puts "dont_touch: [llength $held_cells] cells, [llength $held_nets] nets"
