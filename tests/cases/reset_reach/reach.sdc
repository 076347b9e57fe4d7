# reach_top, mode func. Times in ps.

# Clocks
create_clock -name clk_pll -period 620 [get_ports clk_pll]
set_case_analysis 0 [get_ports clk_sel]
create_generated_clock -name clk_core -combinational -source [get_ports clk_pll] -master_clock clk_pll \
    [get_pins u_clkmux.u_mux/Y]
create_generated_clock -name clk_div -source [get_pins u_clkmux.u_mux/Y] -master_clock clk_core -divide_by 2 \
    [get_pins u_clkdiv.u_buf/Y]

# Ports
set_input_delay -clock clk_core 200 [get_ports in_valid]
set_output_delay -clock clk_core 200 [get_ports out_valid]
set_input_delay -clock clk_div 400 [get_ports cfg_valid]
set_output_delay -clock clk_div 400 [get_ports {cfg_ready cfg_seen}]

# Asynchronous reset
set_max_delay -ignore_clock_latency 300 -from [get_ports rst_ctrl_n]
set_false_path -hold -from [get_ports rst_ctrl_n]
