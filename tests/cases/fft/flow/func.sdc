# fft_top, mode func (clk_pll selected). Times in ps, loads in fF.

# The reduced build has 8-bit arithmetic and is timed at a period of its own.
set clk_period_full 700
set clk_period_reduced 620
set clk_period [expr {[info exists ::env(FFT_SIZE)] && $::env(FFT_SIZE) eq "reduced" ? $clk_period_reduced : $clk_period_full}]

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_pll -period $clk_period [get_ports clk_pll]

# clk_sel is strapped low in this mode, which leaves only the clk_pll leg of the mux live.
set_case_analysis 0 [get_ports clk_sel]

# The mux output is the master of every register below it. It is a -combinational clock so that the
# divided clock's latency is traced through the live mux leg only, never through the select.
create_generated_clock -name clk_core -combinational -source [get_ports clk_pll] -master_clock clk_pll \
    [get_pins u_clkmux.u_mux/Y]

# Divided clock, created on the divider's output buffer because a clock on the flop's own output stops the tree builder.
create_generated_clock -name clk_div -source [get_pins u_clkmux.u_mux/Y] -master_clock clk_core -divide_by 2 \
    [get_pins u_clkdiv.u_buf/Y]

# The divided clock leaves the block on clk_ctrl, and the control ports are timed against its edge there.
# That clock shares its net with clk_div, and the tree builder stops on two clocks on one net (CTS-0114),
# so until the tree is built the control ports are timed against clk_div itself.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    create_generated_clock -name clk_ctrl -source [get_pins u_clkdiv.u_buf/Y] -master_clock clk_div -divide_by 1 \
        [get_ports clk_ctrl]
    set ctrl_clock clk_ctrl
} else {
    set ctrl_clock clk_div
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Boundary
set_load 4 [all_outputs]
# Fanout limit. 32 pins are 15 to 20 fF of input capacitance, which with its wire a BUFx4 drives in
# about 100 ps at the slow corner, a third of the slew limit. It also keeps a net within a small
# patch of rows, so that its wire after a reroute stays close to the one extracted.
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Streaming ports on the core clock
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {in_valid in_re[*] in_im[*]}]
set core_outputs [get_ports {in_ready out_valid out_first out_re[*] out_im[*]}]
set_input_delay {*}$core_edge -max [expr {0.40 * $clk_period}] $core_inputs
set_input_delay {*}$core_edge -min [expr {0.05 * $clk_period}] $core_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $clk_period}] $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Control ports, against the forwarded clock
set ctrl_period [expr {2 * $clk_period}]
set ctrl_inputs [get_ports {cfg_valid cfg_scale[*]}]
set ctrl_outputs [get_ports {cfg_ready stat_frames[*] stat_overflow}]
set_input_delay -clock $ctrl_clock -max [expr {0.40 * $ctrl_period}] $ctrl_inputs
set_input_delay -clock $ctrl_clock -min [expr {0.05 * $ctrl_period}] $ctrl_inputs
set_output_delay -clock $ctrl_clock -max [expr {0.40 * $ctrl_period}] $ctrl_outputs
set_output_delay -clock $ctrl_clock -min 0 $ctrl_outputs

# Asynchronous resets. Each enters its own two-flop synchronizer, so the wire to the first stage is bounded
# and the hold check is dropped.
set reset_ports [get_ports {rst_core_n rst_ctrl_n}]
set_max_delay -ignore_clock_latency 300 -from $reset_ports
set_false_path -hold -from $reset_ports
