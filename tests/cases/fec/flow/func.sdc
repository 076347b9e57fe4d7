# fec_top, mode func (clk_pll selected). Times in ns, loads in pF.

# The full size's period puts the stock start's slow-corner setup WNS at -7.8% of it (runs/fec-start/record.md).
# The reduced size's period is not tuned.
set clk_period_full 9.8
set clk_period_reduced 8.0
set clk_period [expr {[info exists ::env(FEC_SIZE)] && $::env(FEC_SIZE) eq "reduced" ? $clk_period_reduced : $clk_period_full}]

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_pll -period $clk_period [get_ports clk_pll]

# clk_sel is strapped low in this mode, which leaves only the clk_pll leg of the mux live.
set_case_analysis 0 [get_ports clk_sel]

# The mux output is the master of every register below it. It is a -combinational clock so that the
# divided clock's latency is traced through the live mux leg only, never through the select.
create_generated_clock -name clk_core -combinational -source [get_ports clk_pll] -master_clock clk_pll \
    [get_pins u_clkmux.u_mux/X]

# Divided clock, created on the divider's output buffer because a clock on the flop's own output stops the tree builder.
create_generated_clock -name clk_div -source [get_pins u_clkmux.u_mux/X] -master_clock clk_core -divide_by 2 \
    [get_pins u_clkdiv.u_buf/X]

# The divided clock leaves the block on clk_ctrl, and the control ports are timed against its edge there.
# That clock shares its net with clk_div, and the tree builder stops on two clocks on one net (CTS-0114),
# so until the tree is built the control ports are timed against clk_div itself.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    create_generated_clock -name clk_ctrl -source [get_pins u_clkdiv.u_buf/X] -master_clock clk_div -divide_by 1 \
        [get_ports clk_ctrl]
    set ctrl_clock clk_ctrl
} else {
    set ctrl_clock clk_div
}

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Boundary
set_load 0.010 [all_outputs]
# Liberty's own fanout limit, which the clock tree must keep too
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# SRAM outputs. The kit's views give A_DOUT a load limit of 6.4e-14 in a library counted in pF, which no
# load meets. The limit is taken as 64 fF and held here.
set_max_capacitance 0.064 [get_pins -quiet -hierarchical */A_DOUT*]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Streaming ports on the core clock
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {in_valid in_llr[*]}]
set core_outputs [get_ports {in_ready out_valid out_first out_last out_bits[*] out_fail out_iterations[*]}]
set_input_delay {*}$core_edge -max [expr {0.40 * $clk_period}] $core_inputs
set_input_delay {*}$core_edge -min [expr {0.05 * $clk_period}] $core_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $clk_period}] $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Control ports, against the forwarded clock
set ctrl_period [expr {2 * $clk_period}]
set ctrl_inputs [get_ports {cfg_valid cfg_max_iterations[*] cfg_offset[*] cfg_early_stop}]
set ctrl_outputs [get_ports {cfg_ready stat_frames[*] stat_failed[*]}]
set_input_delay -clock $ctrl_clock -max [expr {0.40 * $ctrl_period}] $ctrl_inputs
set_input_delay -clock $ctrl_clock -min [expr {0.05 * $ctrl_period}] $ctrl_inputs
set_output_delay -clock $ctrl_clock -max [expr {0.40 * $ctrl_period}] $ctrl_outputs
set_output_delay -clock $ctrl_clock -min 0 $ctrl_outputs

# Asynchronous resets. Each enters its own two-flop synchronizer, so the wire to the first stage is bounded
# and the hold check is dropped.
set reset_ports [get_ports {rst_core_n rst_ctrl_n}]
set_max_delay -ignore_clock_latency 3.0 -from $reset_ports
set_false_path -hold -from $reset_ports
