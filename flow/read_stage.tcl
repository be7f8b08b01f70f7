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
# which the SDC finds only with the tree marked as built. A stage on a routed database that sets
# SDC_ON_EXTRACTION extracts it as sign-off does and reads the SPEF at every corner before the
# SDC, and counts the budgets from the register that matches sign-off's choice at each corner
# (flow/extraction.tcl). Read before any wire, the helper picked a register whose arrival on the
# wires lay up to 16 ps from sign-off's choice (run g12).
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
set stage_sdc $::env(SDC)
if {[info exists ::env(SDC_ON_EXTRACTION)] && $::env(SDC_ON_EXTRACTION)} {
    source $::env(FLOW_DIR)/extraction.tcl
    signoff_extraction $::env(STAGE)_start
    set stage_sdc [signoff_references $::env(STAGE)_start $::env(SDC)]
}
read_sdc $stage_sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
