# Top power at the shift peak

name = "garmisch_wbm_shift"

# Shift workload with every flop toggling at each shift edge
[power]
mode = "shift"
corner = "SS"
workload = "+test=shift_power"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeram7_64x256 = 0.1
