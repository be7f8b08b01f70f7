source $::env(FLOW_DIR)/read_stage.tcl

# LEGALIZATION
# Cells keep revision A's places, chains and port buffers. Only those on a new tap move, to
# the nearest free sites.
detailed_placement
global_connect

# REPAIR
# Revision A's buffers and hold cells were chosen against its built clock tree, so timing is
# repaired once the new tree stands. Here only slew and load limits are mended.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
detailed_placement
estimate_parasitics -placement

source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/save_stage.tcl
