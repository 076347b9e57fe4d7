# FFT test block, ASAP7

kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 0.3

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_pll"
period_ns = 0.700

[[timing.clock]]
name = "clk_ref"
period_ns = 2.0

[[timing.clock]]
name = "clk_div"
modes = ["func"]
period_ns = 1.40

[[timing.clock]]
name = "clk_div"
modes = ["ref"]
period_ns = 4.0

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 1.40

[[timing.clock]]
name = "clk_ctrl"
modes = ["ref"]
period_ns = 4.0

[[timing.port]]
name = "*"
input_pct = [5, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
reason = "asynchronous resets from outside the block, each released through its own two-flop synchronizer"
