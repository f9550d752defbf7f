# Garmisch-WBM top, capture mode

source [file join [file dirname [info script]] garmisch_wbm_common.sdc]

# Mode select
# Capture mode keeps the clock muxes on the core and AXI4-Lite paths, so the capture pulses run at the functional period.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] garmisch_wbm_mission.sdc]
