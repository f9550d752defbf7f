# Garmisch-WBM top settings

source flow/lib/platform.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl

set design garmisch_wbm
set build $::env(TOP_BUILD)
set func_sdc constraints/garmisch_wbm_func.sdc
set flow_sdc constraints/garmisch_wbm_layout.sdc

# Outline
# The banks' row sets the width and the outline is 2:1. The south half must then hold the top's cells and
# the queue macros at no more than south_utilization. The channels between the banks are cut to 9.4 um so
# that the outline stays at the 584.928 um of the bump plan with the bank's 136.134 um abstract.
set bank_master merge_bank
set bank_count 4
set bank_channel 9.4
set edge_margin 6.0
set north_margin 4.0
set aspect 2.0
set south_utilization 0.60
set core_space 0.54

# Queue macros
# Two columns of three, set A mirrored and set B in R0, so that their pins face each other across a channel
# that holds the staging and head registers. A strip along the west edge is left for the memory controller's
# port registers and the RMW engine.
set queue_master fakeram7_64x256
set queue_west 50.0
set queue_south 6.48
set queue_channel 20.0

# Clock unit regions in microns
# The AXI4-Lite clock's region stands at the east edge, centred on the AXI4-Lite pins.
set corner_width 20.0
set corner_height 16.0
set control_width 20.0
set control_height 16.0
set axi_clock_width 20.0
set axi_clock_height 20.0

# Offer copy regions under each bank's offer pins, in microns
# Each holds 640 copy flops of 0.36 um2 at about 30% of its area, which leaves room for the compare.
set copy_width 40.0
set copy_height 20.0

# Keep-outs in microns
set keepout_x 1.08
set keepout_y 0.54
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Slew aim of every repair
# The Liberty limit is 320 ps. The routed top's repair kept no margin under it and left 144 pins over it at SS
# (garmisch_wbm-timing-1), so every stage repairs to 280 ps, as the bank does.
set flow_max_slew 280

# Pins
set route_layers M2-M7
set south_layers {M5 M7}
set side_layers {M4 M6}
set pin_margin 4.0

# Scan chains
# The divider and the capture controller run on the free core clock in every mode, and the chain port
# registers of the banks' chains are already in the RTL, so none of them joins a top chain. The clock
# unit's own gates keep their test enable low.
set scan_chains 8
set scan_band 5.4
set scan_exclude {u_clock_reset_test.u_divider.* u_clock_reset_test.u_capture.* u_clock_reset_test.u_*_gate.*
  u_scan_ports.*}
set scan_out_gate AND2x2_ASAP7_75t_R

# Placement
# The south half holds about 21% of cells by area once repaired, and the bank and mesh buses meet under the
# banks. A low target density spreads those cells over the free rows, since the router ran out of tracks
# where placement packed them at 55%. A band of 2.16 um under the banks stays free of cells.
set place_density 0.30
set pin_band 2.16

# Routing
# Global routing holds back a quarter of each layer for the detailed router, as in the bank.
set route_adjustment 0.25

# Write the stage's figures and worst paths
# The shared report writes below BANK_BUILD, so point that at the top's folder first.
proc report_top {stage} {
  set ::env(BANK_BUILD) $::build
  report_stage $stage
}
