# Routing settings of the layout tool

# Repair timing on extracted wires after detailed routing
# Each round routes and extracts again, and a round that loses is taken back.
repair_routed_timing -rounds 3 -setup_margin 3 -all_gains -hold_margin $hold_margin -extract_args [list -ext_model_file $rc_rules]
