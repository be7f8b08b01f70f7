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
balance_clock_tree $::env(CTS_MAX_SKEW)

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the port registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK DELAY
# The tester shifts with every clock from one source, so paths between two clocks are timed
# from edges at the same time. A clock with a small tree (reg_clk) would reach its registers
# long before the core clock reaches its own, and every crossing path would then miss hold.
# Buffers at its root bring its mean arrival at the slow corner to that of the clock that it
# is matched to.
foreach pair $::env(CLOCK_DELAY_MATCH) {
    lassign [split $pair :] delayed reference
    set port [[ord::get_db_block] findBTerm $delayed]
    set added 0
    while 1 {
        set gap [expr {[mean_clock_arrival $reference slow] - [mean_clock_arrival $delayed slow]}]
        if {$gap < $::env(CLOCK_DELAY_TOLERANCE)} {
            break
        }
        set box [[lindex [$port getBPins] 0] getBBox]
        set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net [[$port getNet] getName] \
            -location $location -buffer_name ${delayed}_delay -net_name ${delayed}_delay
        incr added
        estimate_parasitics -placement
    }
    puts [format "clock delay: %d buffers on %s, %.1f ps from the mean arrival of %s" $added $delayed $gap $reference]
}
detailed_placement
estimate_parasitics -placement

puts "after the tree:"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) {*}$::env(DESIGN_REPAIR_OPTIONS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Hold repair takes its delay from the kit's delay cells, which the dont-use list bars
# elsewhere, and pads only ends under the margin. The weakest delay cells broke the slew limit
# at SS on long wires (run t3), so limits are repaired again while they can still be resized.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) {*}$::env(DESIGN_REPAIR_OPTIONS)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
estimate_parasitics -placement

# SLVT is freed only when RVT and LVT leave a setup miss.
if {[worst_slack -max] < 0} {
    unset_dont_use *_SL
    set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_SL]
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) {*}$::env(DESIGN_REPAIR_OPTIONS)
    set_dont_use $::env(HOLD_CELLS)
    detailed_placement
    estimate_parasitics -placement
}

source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/save_stage.tcl
