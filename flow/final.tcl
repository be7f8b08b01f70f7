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
# The database is saved first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/$::env(STAGE).spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS)/$::env(STAGE).spef
}
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/report.tcl
