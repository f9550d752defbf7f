# Merge bank, timing views for the top

# Core clock
# The top adds its own uncertainty, so the views carry none. Test mode and the scan enable are left free,
# so that the views also hold the scan arcs for the top's test modes.
create_clock -name core_clk -period 909 [get_ports clk]

# Derate cells and nets for on-chip variation, the SRAMs wider
# The outside drive is left to the top, since a driving cell here would be counted into every arc of a view.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_32x46]
