# Clock tree settings of the layout tool

# Build the tree with a bound on skew and on the slew at register pins
# Without a skew bound the builder spends skew on timing, and the top's flat skew limit would not hold.
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew $clock_skew -max_sink_slew $clock_slew -apply_ndr root_only
