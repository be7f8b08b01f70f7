# STEPS OF THE LAYOUT TOOL
# The flow's scripts keep to OpenROAD's commands. What only this tool has is wrapped here, under
# the names that the flow calls.

# The built tree is evened out with the memory clock taps in place.
proc balance_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# Timing is repaired on extracted wires. Each round is routed and extracted again, and kept only
# if it gains.
proc repair_on_extraction {rules setup_margin hold_margin design_options} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -hold_args $::env(HOLD_REPAIR_OPTIONS) \
        -design_args [concat $design_options $::env(DESIGN_REPAIR_OPTIONS)]
}

# Repair keeps a buffer at every port, and never takes one out because it does not pay.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# No later step rebuilds logic, swaps pins or takes a port buffer out.
proc freeze_logic {} {
    set_opt_config -keep_logic 1 -keep_port_buffers 1
}
