kind = "block"
kit = "ihp-sg13g2"
cells = 267000
related_clocks = [["clk", "cfg_clk"]]

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[power]
workload = "test=full_load"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "shift", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "mbist"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "core_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ckpt_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "m_axi_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axil_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["jtag_tms", "jtag_tdi", "jtag_tdo"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["func", "shift", "mbist"]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_peak_hits_per_kcycle"
min = 3900

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

