# Merge bank, functional mode

# Core clock
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold the test controls off, since scan and test logic are idle in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Give the top the period less the bank's pin path
# Every bank input is registered at its pin and every output comes from a register, so the bank keeps only
# the register and the pin wire: 909 - 27 uncertainty - 182 inside for inputs, 142 for outputs. Inputs keep
# more, since their hold buffers at the fast corner cost setup time at the slow one.
set bank_clock core_clk
set input_max 700
set output_max 740
source constraints/merge_bank_ports.sdc
