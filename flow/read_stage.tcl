# DATABASE
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/$::env(PREVIOUS_STAGE).odb

# The tool at hand may bring a hook for the stage.
if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)/$::env(STAGE).tcl]} {
    source $::env(STAGE_HOOKS)/$::env(STAGE).tcl
}

# Sign-off asks for a buffer at every port, and repair took out the one of reg_write where its
# net did not need it (run r7).
if {$::env(PORT_BUFFERS)} {
    keep_port_buffers
}

# Behind the clock tree the port budgets count from the mean arrival at the port registers,
# which the SDC finds only with the tree marked as built.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
