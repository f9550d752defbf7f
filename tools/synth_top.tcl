# Top-level synthesis

# Allow the RMW engine's slot array, 16 whole lines in flops, before the shared script links the design
set_memory_limit $::env(SYNTH_MEMORY_BITS)
source tools/synth.tcl
