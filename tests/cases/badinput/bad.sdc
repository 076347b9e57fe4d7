# a mode whose constraints do not read
create_clock -name core_clock -period 310 [get_ports clk]
set_clock_latency_budget 40 [get_clocks core_clock]
