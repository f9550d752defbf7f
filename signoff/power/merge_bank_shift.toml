# Merge bank power at the shift peak

name = "merge_bank_shift"

# Shift workload with every flop toggling at each shift edge
[power]
mode = "shift"
corner = "SS"
workload = "+test=shift_power"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeram7_128x64 = 0.1
macro_mw.fakeram_32x46 = 0.1
