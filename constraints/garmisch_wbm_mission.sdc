# Garmisch-WBM top, clocks and ports of the functional and capture modes

# Core clock
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AXI4-Lite clock
# Create the divided clock at the input of the capture gate after the divider flop, because the tree builder crashes on a clock defined at a register's own output. The gate's enable is then checked against it.
create_generated_clock -name axi_clk_div -source [get_ports clk] -divide_by 2 $axi_gate_pin
# Put a combinational clock on the AXI4-Lite clock mux and make it the master of what follows. Without it the timer traces the divided clock's late latency through the capture gate's enable register.
create_generated_clock -name axi_clk -combinational -source $axi_gate_pin -master_clock axi_clk_div $axi_mux_pin
# Forward the AXI4-Lite clock on its port, so that the master's view of it is timed.
create_generated_clock -name axi_clk_out -combinational -source $axi_mux_pin -master_clock axi_clk [get_ports axi_clk_out]
set_clock_uncertainty -setup 27 [get_clocks {axi_clk_div axi_clk axi_clk_out}]
set_clock_uncertainty -hold 8 [get_clocks {axi_clk_div axi_clk axi_clk_out}]

# Mesh channels
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 480 $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set_output_delay {*}$outside -max 480 $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# Memory controller
set_input_delay {*}$outside -max 340 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 340 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# AXI4-Lite slave
set outside [at_mean_arrival axi_clk]
set_input_delay {*}$outside -max 820 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 820 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
