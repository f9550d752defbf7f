# Top ECO hold repair settings of the layout tool

# Pad only the ends that miss the margin
# By default the repair also pads ends that meet the margin narrowly. On the routed top of garmisch_wbm-final-7
# that took 294 buffers and 124 resized cells for the 8 ends under 10 ps, all of them in shift, where this setting
# took 10 buffers.
lappend hold_args -hold_missed_only
