# Garmisch-WBM top, functional mode

source [file join [file dirname [info script]] garmisch_wbm_common.sdc]

# Mode select
# Functional mode holds the clock muxes on the core and AXI4-Lite paths and every scan mux on its data input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] garmisch_wbm_mission.sdc]

# Scan inputs
# Outside shift the scan inputs hold a static level and no edge launches on them. Bound their wires by one core period and drop the hold check.
set_max_delay 909 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
