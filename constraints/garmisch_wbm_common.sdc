# Garmisch-WBM top constraints shared by every mode

# Clock structure pins
# The netlist is flat, so these are leaf pins of the cells inside the clock, reset and test unit. Tap 0 is
# the scan clock itself, so the top group's clock starts at the two mux inputs that it feeds.
set clock_unit u_clock_reset_test
set axi_gate_pin [get_pins $clock_unit.u_axi_gate.u_cell/CLK]
set axi_mux_pin [get_pins $clock_unit.u_axi_mux.u_cell/Y]
set stagger_pins [list [get_pins [list $clock_unit.u_top_mux.u_cell/B1 $clock_unit.u_axi_mux.u_cell/B1]]]
set stagger_cells 42
foreach tap {1 2 3 4} {
    set cell [expr {$tap * $stagger_cells - 1}]
    lappend stagger_pins [get_pins $clock_unit.u_stagger.g_cell\[$cell\].u_delay.u_cell/Y]
}

# Port groups
set mesh_inputs [get_ports {ev0_valid ev0_addr* ev0_mask* ev0_data* ev1_valid ev1_addr* ev1_mask* ev1_data*}]
set mesh_outputs [get_ports {ev0_ready ev1_ready}]
set memory_inputs [get_ports {mcw_ready mcr_ready mcd_valid mcd_tag* mcd_data* mcd_ecc*}]
set memory_outputs [get_ports {mcw_valid mcw_addr* mcw_wen* mcw_data* mcw_ecc* mcr_valid mcr_addr* mcr_wmask* mcr_tag* mcd_ready}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Board drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The outbound queue macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port budget procedure
source /opt/signoff/sdc.tcl

# Asynchronous resets
# Both resets are asynchronous inputs that enter a two-stage synchronizer. Bound the wire to its first stage by one core period and drop the hold check, which has no meaning for an input without a clock.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
