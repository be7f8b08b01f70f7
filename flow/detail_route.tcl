source $::env(FLOW_DIR)/read_stage.tcl

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(RESULTS)/$::env(STAGE)_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1

# REPAIR ON EXTRACTED WIRES
# Estimates on global routes put the core clock's tree about 70 ps later at SS than extraction
# does, and the register clock's alone stays put (run t3), so ends between the clocks that
# were repaired on estimates missed hold once routed. Timing is repaired again on the
# extracted wires, with the delay cells freed for hold as before the route.
unset_dont_use $::env(HOLD_CELLS)
repair_on_extraction $::env(PLATFORM_DIR)/rcx_patterns.rules $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) \
    [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)]
set_dont_use $::env(HOLD_CELLS)

# ANTENNAS
# The technology LEF carries no antenna rules, so this finds nothing unless the rules change.
check_antennas -report_file $::env(RESULTS)/$::env(STAGE)_antenna.rpt

source $::env(FLOW_DIR)/save_stage.tcl
