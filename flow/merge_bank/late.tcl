# Merge bank settings after placement

source flow/merge_bank/setup.tcl
source flow/lib/corners.tcl

# Clock tree cells and aims
set clock_root BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 30
set clock_slew 45

# Hold margin at every repair after the tree
# The SRAM inputs need about 50 ps of hold, and flat timing at the top reads a block's hold a few
# picoseconds worse than the block alone, so the margin is kept in the bank.
set hold_margin 8

# Slew limit that the repairs aim at
# The sign-off holds every pin to the Liberty's 320 ps at SS on its own extraction, and routed repair left
# nets of the scan enable's tree within 2 ps of that, so the layout aims 40 ps lower.
set flow_max_slew 280

# Extraction rules
set rc_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Filler and decap cells of every threshold voltage, since rows of each implant need their own
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
