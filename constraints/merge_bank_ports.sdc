# Merge bank port budgets and environment

# Set the outside drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the SRAMs wider, since their Liberty is typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_32x46]

# Budget the ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $bank_clock]
set_input_delay {*}$outside -max $input_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_max [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
