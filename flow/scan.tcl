source $::env(FLOW_DIR)/read_stage.tcl
source $::env(FLOW_DIR)/scan_chains.tcl

swap_scan_flops
global_connect

source $::env(FLOW_DIR)/save_stage.tcl
