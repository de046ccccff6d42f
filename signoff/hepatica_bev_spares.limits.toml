# hepatica_bev_spares: limits of the specification for the spare-cell base of release 1.4

kind = "block"
kit = "ihp-sg13g2"
cells = 220000                      # ceiling: twice the estimate of 110,000 cells at 4 lanes

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "Metal5"                # signals and clocks on Metal1 to Metal5
top_supply_layer = "TopMetal2"      # grid on Metal5, TopMetal1 and TopMetal2

[timing]
max_delay_ns = 7.84                 # longest bound on a crossing or an asynchronous input

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.84
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# Port budgets, functional mode
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["bev_*", "ev_*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
optional = true
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Targets measured by the testbench and the layout
[[goal]]
figure = "bench_mcells_per_s"       # FIGURE mcells_per_s from the sustained workload
min = 127.5

[[goal]]
figure = "bench_latency_cycles"     # FIGURE latency_cycles, registered last quad to BEV output
max = 9

[[goal]]
figure = "die_area_um2"               # outline fixed at the RTL freeze: 2467.20 x 1905.12 um
max = 4700400
