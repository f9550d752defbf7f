# Setup repair settings of the layout tool

# Keep repairing the ends within reach, in more rounds
# Without these the repair takes the clock unit's core gate enable to be 4.8 ns late, gives up on the rest as
# out of reach and stops early (RSZ-9960), although the timer reports that enable met by over 300 ps.
set_opt_config -close_reachable 1 -effort high
