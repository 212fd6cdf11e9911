# Cache slice top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000

[timing]
max_slew_ns = 0.160

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.027]

# Core-side request and response ports
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Snoop input and its response
[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Memory-side read, fill and writeback ports
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# I/O fabric bus crossing west to east
[[timing.port]]
name = "xbus_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite register port on the register clock
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.910]
output_ns = [0.0, 0.910]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_line"
max = 2.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
