# Merge bank placement

source flow/merge_bank/setup.tcl
read_timing
read_db $build/pdn.odb
read_sdc $func_sdc
set_platform_rc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $route_layers -clock M4-M6

# Place once to give the scan chains their order
global_placement -timing_driven -density $place_density

# Stitch the chains by location
# The bank's reset pin register is a synchronizer's first stage and must not end a chain.
scan_stitch $scan_chains $scan_band scan_en scan_in scan_out {rst_n} $build/scan_chains.txt

# Buffer the ports and place again with the chains
# buffer_ports passes over some inputs (the reset pin and the scan enable under case analysis among them),
# so those get a buffer of their own.
buffer_ports
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq "clk"} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] > 1 || ![string match BUF* [$first getName]]} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name [$bterm getName]_buffer \
      -net_name [$bterm getName]_buffered
  }
}
global_placement -timing_driven -incremental -density $place_density

# Release the hold bands, which have kept room beside the SRAM pins through global placement
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Repair slew, load and fanout, the scan enable's tree included, then setup
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage placed $build
write_db $build/placed.odb
write_def $build/placed.def
write_verilog -remove_cells $tap_master $build/placed.v

# Write a copy without the scan outputs for the comparison with the RTL, which has none
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $tap_master $build/placed_equiv.v
