# Merge bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                      # twice the partition's planned 25,000 cells

[limits]
ir_drop_pct = 0.8                  # partition's share of 3% at 1.25 x peak (2.4% at peak); the top holds 1.6

[routing]
top_layer = "M6"

# Clocks by mode: the first entry that matches binds
[[timing.clock]]
name = "*"                         # core clock at the partition's clock pin
modes = ["func", "capture"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"                         # the partition's staggered shift clock
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Outline at RTL freeze: square, at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 18800
