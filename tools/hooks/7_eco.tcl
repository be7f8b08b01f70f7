# The hold stage runs on the routed database, with the messages of the route stage allowed.
source $::env(STAGE_HOOKS)/7_droute.tcl
