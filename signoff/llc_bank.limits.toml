# Cache bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 46000

[timing]
max_slew_ns = 0.160

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram7_64x256 = 2.0
