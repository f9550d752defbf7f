# Top power at the functional peak

# Workload window of both channels saturated, a third of the evictions needing RMW
# Each accessed queue macro adds its access power at the slow corner, where the drop limit is stated.
[power]
mode = "func"
corner = "SS"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw.fakeram7_64x256 = 4.5
