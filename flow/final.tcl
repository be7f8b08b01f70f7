source $::env(FLOW_DIR)/read_stage.tcl
source $::env(FLOW_DIR)/scan_chains.tcl

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

source $::env(FLOW_DIR)/save_stage.tcl

# NETLIST AND CHAINS
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(RESULTS)/$::env(STAGE).v
write_scan_chains $::env(RESULTS)/scan_chains.txt

# EXTRACTION
# The SPEF, which the slice's views and the report read, is sign-off's extraction of the saved
# layout (flow/extraction.tcl).
source $::env(FLOW_DIR)/extraction.tcl
signoff_extraction $::env(STAGE)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/report.tcl
