# REFERENCE REGISTERS OF A ROUTED STAGE
# Sourced by a stage's copy of the constraints after the port helper (flow/extraction.tcl): each
# clock's port budgets count from the register that the stage matched to sign-off's choices.
proc at_mean_arrival {clock} {
    if {![info exists ::flow_reference] || ![dict exists $::flow_reference $clock]} {
        error "no reference register for $clock"
    }
    return [list -clock $clock -reference_pin [get_pins [dict get $::flow_reference $clock]]]
}
