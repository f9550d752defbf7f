# Top clock tree settings of the layout tool

# Build every tree from the clock ports through the gates and muxes
# The skew bound holds the builder to a balanced tree, since it would otherwise spend skew on timing.
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew $clock_skew -max_sink_slew $clock_slew \
  -apply_ndr root_only
