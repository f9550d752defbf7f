# Garmisch-WBM top, capture mode

source [file join [file dirname [info script]] garmisch_wbm_common.sdc]

# Mode select
# Capture mode keeps the clock muxes on the core and AXI4-Lite paths, so the capture pulses run at the functional period.
# Their select is test_mode and scan_en together, so it is held low at the muxes, and scan_en stays free to be bounded
# below. The tester changes scan_en only after two shift periods without a scan_clk edge, and the capture clock
# controller passes no pulse until its synchronizer has seen scan_en low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_pins {u_clock_reset_test.*mux*.u_select_inverter/A u_clock_reset_test.*mux*.u_cell/B2}]

source [file join [file dirname [info script]] garmisch_wbm_mission.sdc]

# Scan inputs
# Outside shift the scan inputs hold a static level and no edge launches on them. Bound their wires by one core period and drop the hold check.
set_max_delay 909 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# Scan enable
# The scan enable falls while the capture clocks are stopped, and the capture clock controller passes its first pulse
# five core cycles after its synchronizer first samples the fall, at the earliest. Every scan enable pin must have
# seen the fall, less its setup, by then. Bound the port to every pin by four core periods, which leaves the fifth for
# the synchronizer's setup and its clock's earlier arrival. The enable has no clocked launch and no hold check.
set_max_delay 3636 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Scan outputs
# Outside shift the tester does not read the scan outputs, which the free scan_en opens. Bound them by one core period.
set_max_delay 909 -ignore_clock_latency -to $scan_outputs
