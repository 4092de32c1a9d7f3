# Elblag-TRIG derivative with six 512x32 two-port SRAMs: sign-off limits, from its specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# Port budgets in functional mode
[[timing.port]]
name = "s_iq_*"
modes = ["func"]
input_ns = [0.0, 2.9]
against = "mean"

[[timing.port]]
name = "m_cap_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
against = "mean"

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 3.9]
load_ff = 30
against = "mean"

[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 3.2]
against = "mean"

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 3.2]
against = "mean"

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
against = "mean"

# Drivers and loads in every mode
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

# Throughput of the workload run
[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

