source $::env(FLOW_DIR)/read_stage.tcl

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(RESULTS)/$::env(STAGE)_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1

# INPUT PATHS
# Where the input budget leaves a narrow window between setup at SS and hold at FF, every cell
# from the ports of INPUT_REGISTER_PORTS to the registers that capture them takes the twin of its
# master in a faster threshold voltage. Such a cell's delay falls more at SS than at FF, and such
# a flop has a smaller setup time at about the same hold time, so the window widens. The twins
# have the same footprints and pins, so the routes stay, and the repair below mends hold.
if {[info exists ::env(INPUT_REGISTER_PORTS)] && [llength $::env(INPUT_REGISTER_PORTS)]} {
    set block [ord::get_db_block]
    set nets {}
    foreach pattern $::env(INPUT_REGISTER_PORTS) {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend nets [$bterm getNet]
            }
        }
    }
    set seen [dict create]
    set swapped 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
                continue
            }
            dict set seen [$inst getName] 1
            set master [[$inst getMaster] getName]
            set faster [[ord::get_db] findMaster [regsub {_[A-Z]+$} $master _$::env(INPUT_REGISTER_VT)]]
            # Revision B holds revision A's cells, and a cell that A's repair resized after the
            # swap stays as it is there.
            if {$faster ne "NULL" && [$faster getName] ne $master && ![$inst isDoNotTouch]} {
                $inst swapMaster $faster
                incr swapped
            }
            # A register ends the path.
            if {[regexp {^(S?DFF|SDFH|DHL|DLL)} $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    puts "input paths: $swapped cells behind $::env(INPUT_REGISTER_PORTS) take $::env(INPUT_REGISTER_VT)"
}

# REPAIR ON EXTRACTED WIRES
# Estimates on global routes put the core clock's tree about 70 ps later at SS than extraction
# does, and the register clock's alone stays put (run t3), so ends between the clocks that
# were repaired on estimates missed hold once routed. Timing is repaired again on the
# extracted wires, with the delay cells freed for hold as before the route.
unset_dont_use $::env(HOLD_CELLS)
repair_on_extraction $::env(PLATFORM_DIR)/rcx_patterns.rules $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) \
    [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)]
set_dont_use $::env(HOLD_CELLS)

# ANTENNAS
# The technology LEF carries no antenna rules, so this finds nothing unless the rules change.
check_antennas -report_file $::env(RESULTS)/$::env(STAGE)_antenna.rpt

source $::env(FLOW_DIR)/save_stage.tcl
