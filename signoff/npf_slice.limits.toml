# npf_slice: one of the six slice partitions of Brownsea-NPF
kind = "block"
kit = "asap7"
cells = 90000                  # twice the 45,000-cell estimate at four scan lanes

[limits]
ir_drop_pct = 0.6              # 3% at 1.25 x full-load power is 2.4% at full load: 0.6% inside a slice, 1.8% at the top

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline frozen with the RTL: 255.312 x 147.420 um, from 62% utilization
[[goal]]
figure = "die_area_um2"
max = 37640
