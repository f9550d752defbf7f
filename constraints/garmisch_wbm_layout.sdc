# Garmisch-WBM top, layout

source [file join [file dirname [info script]] garmisch_wbm_common.sdc]

# Mode select
# Layout holds the clock muxes on the core and AXI4-Lite paths but leaves the scan enable free. Under case
# analysis its tree and the gated scan outputs would be constant, and repair leaves constant nets alone: 19 pins
# of the tree broke the slew limit after routing and 39 scan outputs had no port buffer (garmisch_wbm-timing-2).
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] garmisch_wbm_mission.sdc]

# Scan ports
# The chains' port registers hang on the top's tree, which carries the core clock here and the top group's shift
# clock in shift. Take the shift mode's budget of no delay from the mean register arrival against the core
# clock, so that hold repair pads the scan inputs, which missed shift hold by up to 75.2 ps with no hold check
# in layout (garmisch_wbm-timing-2).
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside 0 $scan_inputs
set_output_delay {*}$outside 0 $scan_outputs

# Scan enable
# The capture mode bounds scan_en to every scan enable pin by four core periods. Give repair the same bound.
set_max_delay 3636 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
