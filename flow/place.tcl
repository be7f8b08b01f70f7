source $::env(FLOW_DIR)/read_stage.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
source $::env(FLOW_DIR)/spares.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# SPARE CELLS
# They go in ahead of the chains, so that their flops are stitched and buffered like the rest.
insert_spares

# SCAN CHAINS
# The chains are stitched in placed order, so that each link runs to a neighbour.
stitch_scan_chains
global_connect

# PORT BUFFERS
# Every port that switches needs a buffer of its own, and repair leaves some ports straight on
# their logic.
if {$::env(PORT_BUFFERS)} {
    buffer_ports -inputs -outputs
}

# REPAIR
# Scan and test enables stand under case analysis in both modes. The layout tool's repair leaves
# such nets unbuffered unless told (DESIGN_REPAIR_OPTIONS), and scan_en reached its flops at
# 0.348 ns against 0.32 (run t4).
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) {*}$::env(DESIGN_REPAIR_OPTIONS)
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement

# SLVT
# SLVT is freed only when RVT and LVT leave a miss. The checks stop the stage past its share limit.
if {[worst_slack -max] < 0} {
    unset_dont_use *_SL
    set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_SL]
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    detailed_placement
    estimate_parasitics -placement
}

# SCAN AND TEST ENABLES
# Repair on global routes downsized a scan enable buffer with 37 loads from x8 to x2, so that
# sign-off read 0.337 ns of slew against 0.32 (run r7).
hold_constant_trees {scan_en test_mode}

source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/save_stage.tcl
