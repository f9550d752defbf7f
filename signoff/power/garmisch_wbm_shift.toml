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

# Count each bank at its own shift peak
# Left unset, a hardened block counts with the power of its own whole run, which is the bank's functional
# peak (84.67 mW). This is the bank's shift variant on the same layout (run merge_bank_shift-pdn-ir-1, 11.97 mW
# at SS), and must be updated whenever that run is repeated.
macro_mw.merge_bank = 11.97
