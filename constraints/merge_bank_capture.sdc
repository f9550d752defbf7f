# Merge bank, capture mode

# Core clock
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold test mode on and the scan enable off, so that capture runs the functional paths at speed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Give the top the period less the bank's pin path, as in the functional mode
set bank_clock core_clk
set input_max 700
set output_max 740
source constraints/merge_bank_ports.sdc
