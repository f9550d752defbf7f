# Merge bank, shift mode

# Shift clock of this bank's group (shift_bank0 to shift_bank3 at the top)
create_clock -name shift_bank -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks shift_bank]
set_clock_uncertainty -hold 8 [get_clocks shift_bank]

# Hold test mode and the scan enable on, so that every register takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Budget every port at the scan budget of 4.0 ns
# The top's lockup latches absorb the stagger between groups, so the bank times its ports against its own group clock.
set bank_clock shift_bank
set input_max 4000
set output_max 4000
source constraints/merge_bank_ports.sdc
