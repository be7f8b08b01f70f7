source $::env(FLOW_DIR)/read_stage.tcl

# ROUTING LAYERS
# Clock nets stay on M4 and above, where the wires are wider and the tree was estimated.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on overflow.
set congestion $::env(RESULTS)/$::env(STAGE)_congestion.rpt
global_route -congestion_report_file $congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "after global route:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON ROUTES
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) {*}$::env(DESIGN_REPAIR_OPTIONS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Hold repair takes its delay from the kit's delay cells, which the dont-use list bars
# elsewhere, and pads only ends under the margin. The weakest delay cells broke the slew limit
# at SS on long wires (run t3), so limits are repaired again while they can still be resized.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) {*}$::env(DESIGN_REPAIR_OPTIONS)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing

source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/save_stage.tcl
