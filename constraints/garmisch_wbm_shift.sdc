# Garmisch-WBM top, shift mode

source [file join [file dirname [info script]] garmisch_wbm_common.sdc]

# Mode select
# Shift mode puts every group clock mux on its stagger tap and every scan mux on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Group clocks
# Create one clock at each stagger tap, because each group's registers must be timed against their own delayed edge (top, then banks 0 to 3).
create_generated_clock -name shift_top -combinational -source [get_ports scan_clk] [lindex $stagger_pins 0]
create_generated_clock -name shift_bank0 -combinational -source [get_ports scan_clk] [lindex $stagger_pins 1]
create_generated_clock -name shift_bank1 -combinational -source [get_ports scan_clk] [lindex $stagger_pins 2]
create_generated_clock -name shift_bank2 -combinational -source [get_ports scan_clk] [lindex $stagger_pins 3]
create_generated_clock -name shift_bank3 -combinational -source [get_ports scan_clk] [lindex $stagger_pins 4]

# Core clock
# The capture clock controller, the AXI4-Lite divider and its phase register keep running on the core clock while the chains shift.
create_clock -name core_clk -period 909 [get_ports clk]
# Create the divided clock at the input of the capture gate after the divider flop, because the tree builder crashes on a clock defined at a register's own output. The gate's enable is then checked against it.
create_generated_clock -name axi_clk_div -source [get_ports clk] -divide_by 2 $axi_gate_pin

# Forwarded clock
# The AXI4-Lite clock mux passes tap 0 in shift, so the forwarded clock carries the top group's shift clock.
create_generated_clock -name axi_clk_out -combinational -source $axi_mux_pin -master_clock shift_top [get_ports axi_clk_out]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Capture controller at the clock gates
# In shift the synchronized test mode is high and the capture controller holds both pulse registers low (assertions
# a_test_mode_held and a_quiet_in_shift), so neither gate's enable changes in this mode. Drop the setup checks from
# those registers to the enables, which the shift uncertainty of 300 ps binds against the controller's balanced
# clock (-124.1 ps at the core gate, garmisch_wbm-timing-12).
# The pattern names the synchronizer's second stage without brackets, which the timer reads escaped in a layout
# read from DEF, so that a bracketed pattern matched nothing in sign-off (garmisch_wbm-timing-13).
set capture_registers [get_cells {u_clock_reset_test.u_capture.core_pulse* u_clock_reset_test.u_capture.axi_pulse*
  u_clock_reset_test.u_capture.u_test_mode_sync.stage*1*}]
set_false_path -setup -from $capture_registers \
  -to [get_pins {u_clock_reset_test.u_core_gate.u_cell/ENA u_clock_reset_test.u_axi_gate.u_cell/ENA}]

# Scan ports
# The top's chain ends and every bank chain's port registers are clocked from tap 0.
set outside [at_mean_arrival shift_top]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Functional ports
# The tester holds every other port still while the chains shift, and every register takes its scan input. Bound these ports by one shift period and drop their hold check.
set functional_inputs [concat $mesh_inputs $memory_inputs $axi_inputs]
set functional_outputs [concat $mesh_outputs $memory_outputs $axi_outputs]
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# Core clock and shift clocks
# The core clock is asynchronous to the shift clock. The only paths between them run from the reset synchronizers on the top's shift clock to the phase reset of the divider and its phase register, which the synchronized test mode holds off in shift. Bound them by one core period and drop their hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks shift_top] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks shift_top] -to [get_clocks core_clk]

# Functional paths between groups
# Every register selects its scan input in shift, so paths between the top and a bank through the bank's functional pins carry no data. Bound them by one shift period and drop their hold check. Scan paths between groups pass lockup latches and keep both checks.

# Register inputs outside the banks and the chains' port registers
set functional_ends [lmap pin [all_registers -data_pins] {
    if {[string match u_scan_ports.* [get_full_name $pin]] || [string match u_bank* [get_full_name $pin]]} continue
    set pin
}]

# Registers on the top's shift clock
set top_registers [all_registers -clock shift_top]

# Paths to and from each bank
# Name the bank pins with -through and end the paths on the bank's clock, because a bank pin is no endpoint once the bank is read as a netlist.
# Start them at registers or pins, because the timer's path search finds no path for a clock in -from together with -through.
foreach bank {0 1 2 3} {
    set inbound [get_pins [list u_bank$bank/rst_n u_bank$bank/req_valid u_bank$bank/req_addr* u_bank$bank/req_mask* \
        u_bank$bank/req_data* u_bank$bank/mop_grant u_bank$bank/ctl_flush]]
    # Bound top-to-bank functional paths by one shift period, without hold, because no data crosses there in shift.
    set_max_delay 10000 -ignore_clock_latency -from $top_registers -through $inbound -to [get_clocks shift_bank$bank]
    set_false_path -hold -from $top_registers -through $inbound -to [get_clocks shift_bank$bank]
    # Bound bank-to-top paths that end outside the chains' port registers by one shift period, without hold, because no data crosses there in shift.
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks shift_bank$bank] -to $functional_ends
    set_false_path -hold -from [get_clocks shift_bank$bank] -to $functional_ends
    foreach source {0 1 2 3} {
        if {$source == $bank} continue
        set offer [get_pins -filter "direction == output" u_bank$source/*]
        # Bound the grant path from another bank's offer through the arbiter to this bank by one shift period, without hold, because no data crosses there in shift.
        set_max_delay 10000 -ignore_clock_latency -through $offer -through [get_pins u_bank$bank/mop_grant] -to [get_clocks shift_bank$bank]
        set_false_path -hold -through $offer -through [get_pins u_bank$bank/mop_grant] -to [get_clocks shift_bank$bank]
    }
}

# Scan paths into the banks
set input_lockups [list]
foreach bank {0 1 2 3} {
    foreach chain {0 1 2 3 4 5 6 7} {
        lappend input_lockups u_scan_ports.g_bank\[$bank\].g_chain\[$chain\].u_in_lockup.u_cell/D
    }
}

# Check each input lockup latch against its bank's clock edge in the same shift cycle for setup, which moves the hold check to the edge before.
# The bank's clock is the scan clock delayed by the stagger line, and the latch is transparent while that clock is low, so the bank takes on its own later edge the bit that the port register took on the same scan clock edge. The default pairing with the next edge reports a false hold miss of about one stagger delay.
# The scan shift simulation (make scan-shift) runs this transfer at the SS and FF delays of the stagger line. It requires that the first flop of every bank chain holds the bit driven on its scan input for the latest edge, checked after the load and after each of 16 flush stretches, and that each bank chain's scan output matches, at every edge once the pattern has reached it, the pattern delayed by the chain's flop count plus one edge for the output port register.
# Note that the timer carries a borrowed arrival on from an open latch to the bank's next clock edge, one shift period late, so its slack at the bank's scan input overstates the margin by one period.
set_multicycle_path 0 -setup -from [get_clocks shift_top] -to [get_pins $input_lockups]
