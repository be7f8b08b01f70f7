# The speed grade repairs at high effort, on top of the stage's own checks.
source $::env(STAGE_HOOK_BASE)/7_droute.tcl
set_effort high
