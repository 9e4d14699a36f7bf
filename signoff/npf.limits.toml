# npf: the Brownsea-NPF top level, with six npf_slice partitions
kind = "block"
kit = "asap7"
cells = 60000                  # twice the 30,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.8              # 3% at 1.25 x full-load power is 2.4% at full load: 1.8% at the top, 0.6% inside a slice

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# node cache, west edge
[[timing.port]]
name = ["nc_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# traversal unit, east edge
[[timing.port]]
name = ["tu_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# register port, north edge
[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[goal]]
figure = "bench_lines_per_kcycle"
min = 990

[[goal]]
figure = "bench_max_pop_to_line_cycles"
max = 8

# outline frozen with the RTL: 789.264 x 394.740 um, 2:1, from the slices at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 311560
