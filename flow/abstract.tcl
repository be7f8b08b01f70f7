source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/$::env(PREVIOUS_STAGE).odb
read_sdc $::env(RESULTS)/abstract.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)/$::env(STAGE).tcl]} {
    source $::env(STAGE_HOOKS)/$::env(STAGE).tcl
}
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) \
    $::env(RESULTS)/$::env(DESIGN)_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/$::env(DESIGN).lef
}
