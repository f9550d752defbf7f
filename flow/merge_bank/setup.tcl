# Merge bank settings

source flow/lib/platform.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl

set design merge_bank
set build $::env(BANK_BUILD)
set func_sdc constraints/merge_bank_func.sdc
set views_sdc constraints/merge_bank_views.sdc

# Floorplan targets
set utilization 0.53
set route_layers M2-M6
set pin_layers {M3 M5}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macro keep-outs in microns
# Rows stop this far from every macro, and a half-density band beside its pins keeps room for hold buffers,
# about five for each input.
set keepout_x 1.08
set keepout_y 0.54
set hold_band 5.0
set hold_band_density 50
set tag_gap 3.0

# Scan chains
set scan_chains 8
set scan_band 2.7

# Placement
set place_density 0.60
