# Development block with room on every path, so only the planted constraints bind
current_design gcd

create_clock -name core_clock -period 1000 [get_ports clk]

set_input_delay 200 -clock core_clock [all_inputs -no_clocks]
set_output_delay 200 -clock core_clock [all_outputs]
