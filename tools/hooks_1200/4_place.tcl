# The speed grade repairs at high effort, on top of the stage's own checks.
source $::env(STAGE_HOOK_BASE)/4_place.tcl
set_effort high
