# Garmisch-WBM top, capture mode

source [file join [file dirname [info script]] garmisch_wbm_common.sdc]

# Mode select
# Capture mode keeps the clock muxes on the core and AXI4-Lite paths, so the capture pulses run at the functional period.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] garmisch_wbm_mission.sdc]

# Scan inputs
# Outside shift the scan inputs hold a static level and no edge launches on them. Bound their wires by one core period and drop the hold check.
set_max_delay 909 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
