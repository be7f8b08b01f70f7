source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/$::env(PREVIOUS_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS)/abstract.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)/$::env(STAGE).tcl]} {
    source $::env(STAGE_HOOKS)/$::env(STAGE).tcl
}
read_spef $::env(RESULTS)/$::env(PREVIOUS_STAGE).spef

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) \
    $::env(RESULTS)/$::env(DESIGN)_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/$::env(DESIGN).lef
}
