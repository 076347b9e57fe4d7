# FEC test block, IHP SG13G2

kind = "block"
kit = "ihp-sg13g2"
cells = 25000

[timing]
max_delay_ns = 3.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "clk_pll"
period_ns = 9.8

[[timing.clock]]
name = "clk_ref"
period_ns = 20.0

[[timing.clock]]
name = "clk_div"
modes = ["func"]
period_ns = 19.6

[[timing.clock]]
name = "clk_div"
modes = ["ref"]
period_ns = 40.0

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 19.6

[[timing.clock]]
name = "clk_ctrl"
modes = ["ref"]
period_ns = 40.0

[[timing.port]]
name = "*"
input_pct = [5, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
reason = "asynchronous resets from outside the block, each released through its own two-flop synchronizer"
