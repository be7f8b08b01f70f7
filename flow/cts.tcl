source $::env(FLOW_DIR)/read_stage.tcl
source $::env(FLOW_DIR)/clock_taps.tcl

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the memories on a tree of their own, clocked well apart from
# their flops, so their clock pins are taken off the clock before the tree is built.
set macro_taps [detach_macro_clocks]

# CLOCK TREE
# The platform's clock wire values are those of M2. The tree is routed on M4 and above.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none

# Each memory's clock pins are then hung on the register tree through a buffer of their own.
attach_macro_clocks $macro_taps
global_connect
detailed_placement
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW)

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the port registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "after the tree:"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
estimate_parasitics -placement

# SLVT is freed only when RVT and LVT leave a setup miss.
if {[worst_slack -max] < 0} {
    unset_dont_use *_SL
    set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_SL]
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    detailed_placement
    estimate_parasitics -placement
}

source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/save_stage.tcl
