# DATABASE
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/$::env(PREVIOUS_STAGE).odb
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl

# The tool at hand may bring a hook for the stage.
if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)/$::env(STAGE).tcl]} {
    source $::env(STAGE_HOOKS)/$::env(STAGE).tcl
}
