# Synthesis script

# Read the libraries, macros last because the first library sets the units
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

# Keep registers as written and in their own polarity for the RTL comparison at sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(THREADS)

# Read the design and its functional constraints
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Count port delays from the registers' clock, as sign-off does by the mean clock arrival
set_clock_latency 0 [all_clocks]

# Turn register enables into clock gates
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# Build and write
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_checks -path_count 5 > $::env(SYNTH_REPORTS)/checks.rpt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/cells.rpt
write_netlist $::env(SYNTH_OUT)
