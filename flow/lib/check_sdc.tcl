# Hand-off SDC read in the timer

set out $::env(CHECK_OUT)
proc mark {step} { puts "check_sdc: $step at [clock format [clock seconds] -format %H:%M:%S]" }

# Read the views of the corner
mark "reading Liberty"
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
puts "check_sdc: Liberty read"

mark "reading the netlist and SPEF"
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)

mark "reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "check_sdc: SDC read"

# List the clocks, with the generated clocks' periods derived from their masters
sta::update_generated_clks
set stream [open $out/clocks.txt w]
foreach clock [all_clocks] {
    set sources [lmap pin [$clock sources] { get_full_name $pin }]
    puts $stream [list [get_name $clock] [get_property $clock period] [$clock is_generated] $sources]
}
close $stream

# Classify every port
# A port is a clock source, constant under case analysis, or else reported by check_setup if it has no delay.
check_setup -verbose -no_input_delay -no_output_delay > $out/setup.txt
set stream [open $out/ports.txt w]
foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set direction [get_property $port direction]
    if {$direction in {power ground}} continue
    set value [sta::pin_sim_logic_value $pin]
    if {[sta::is_clock_src $pin]} {
        set kind clock
    } elseif {$value in {0 1}} {
        set kind constant
    } else {
        set kind timed
    }
    puts $stream [list [get_full_name $port] $direction $kind]
}
close $stream

# Write back what the timer holds in the sign-off's units
mark "writing the constraints back in ns"
set_cmd_units -time ns -capacitance fF
write_sdc -digits 6 -no_timestamp $out/written.sdc
set_cmd_units -time ps -capacitance fF

mark "done"
