# Garmisch-WBM top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                      # twice the top's planned 17,000 cells

[limits]
ir_drop_pct = 1.6                  # top's share of 3% at 1.25 x peak (2.4% at peak); the partition holds 0.8

[routing]
top_layer = "M7"                   # M8 and M9 carry power only
top_supply_layer = "M9"

# Clocks by mode: the first entry that matches binds
[[timing.clock]]
name = "axi_clk*"                  # AXI4-Lite clock, core clock divided by two, and its forwarded copy
modes = ["func", "capture"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"                         # shift clock and its five staggered group clocks
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets by interface, at SS
[[timing.port]]
name = ["ev0_*", "ev1_*"]          # mesh, distant mesh stop
modes = ["func", "capture"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["mcw_*", "mcr_*", "mcd_*"] # memory controller, abutting
modes = ["func", "capture"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["s_axi_*"]                 # AXI4-Lite, on axi_clk
modes = ["func", "capture"]
input_ns = [0.0, 0.820]
output_ns = [0.0, 0.820]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput, normalised to a merge width of eight words
[[goal]]
figure = "evictions_per_cycle_at_width_8"
value = "bench_evictions_per_kcycle * 8 / (1000 * bench_merge_words)"
min = 1.0

# Outline at RTL freeze: 2:1, four partitions at 53% utilization in a row with 12 um channels
[[goal]]
figure = "die_area_um2"
max = 173400
