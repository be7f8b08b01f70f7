source $::env(FLOW_DIR)/read_stage.tcl

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(RESULTS)/$::env(STAGE)_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1

# ANTENNAS
# The technology LEF carries no antenna rules, so this finds nothing unless the rules change.
check_antennas -report_file $::env(RESULTS)/$::env(STAGE)_antenna.rpt

source $::env(FLOW_DIR)/save_stage.tcl
