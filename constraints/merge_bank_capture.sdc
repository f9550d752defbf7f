# Merge bank, capture mode

# Core clock
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold test mode on, so that capture runs the functional paths at speed
set_case_analysis 1 [get_ports test_mode]

# Give the top the period less the bank's pin path, as in the functional mode
set bank_clock core_clk
set input_max 700
set output_max 740
source constraints/merge_bank_ports.sdc

# Scan enable
# The scan enable falls while the capture clocks are stopped, and the top's capture clock controller passes its
# first pulse five core cycles after its synchronizer first samples the fall, at the earliest. The top bounds its
# port to every scan enable pin by four core periods. The bank takes two of them from the outside edge of its input
# budget, so the wires inside the bank get 1,118 ps. The enable has no clocked launch and no hold check.
set_max_delay 1818 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
