# Top ECO setup repair settings of the layout tool

# Price the period high enough to close the last near misses
# At the default price the repair resized three cells and stopped, since further steps gained less than they
# cost (RSZ-9933), and left bank 0's offer into the tracker's valid bits 15.5 ps short on the routed top of
# garmisch_wbm-final-18. The core has 53,000 um2 free, so area counts for little here.
set_opt_config -area_per_period 30
