source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)/$::env(STAGE).tcl]} {
    source $::env(STAGE_HOOKS)/$::env(STAGE).tcl
}
set block [ord::get_db_block]

# CELLS
set cells 0
set area 0.0
set spares 0
set hold 0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[string match spare_g* [$inst getName]] && ![string match TIE* [$master getName]]} {
        incr spares
    }
    if {[string match hold* [$inst getName]]} {
        incr hold
    }
}
set core [$block getCoreArea]
set macros 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macros [expr {$macros + [$box dx] * [$box dy] / double($micron * $micron)}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]

# LEAKAGE
# Leakage needs no activity, so the routed netlist alone at TT gives it.
with_output_to_variable text {report_power -digits 6}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "cost: no total line in the power report"
}

set handle [open $::env(REPORT) w]
puts $handle [format "standard_cells %d" $cells]
puts $handle [format "spares %d" $spares]
puts $handle [format "hold_cells %d" $hold]
puts $handle [format "cell_area_um2 %.2f" $area]
puts $handle [format "macro_area_um2 %.2f" $macros]
puts $handle [format "core_area_um2 %.2f" $core_area]
puts $handle [format "utilization_pct %.2f" [expr {100 * ($area + $macros) / $core_area}]]
puts $handle [format "leakage_tt_uw %.3f" [expr {$leakage * 1e6}]]
close $handle
