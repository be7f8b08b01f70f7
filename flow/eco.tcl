# Metal-only ECO of a routed top: connects spare cells to the nets that a patch names, and routes
# only the nets whose pins change.

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(START)
if {[file exists $::env(STAGE_HOOKS)/$::env(STAGE).tcl]} {
    source $::env(STAGE_HOOKS)/$::env(STAGE).tcl
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(START_SPEF)
}
source $::env(PATCH)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the start database"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the start database"
    }
    return $inst
}

# Nets that carry the same signal through buffers, the net itself first.
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
                foreach pin [[$iterm getInst] getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend copies [$pin getNet]
                    }
                }
            }
        }
    }
    return $copies
}

# Spares and, in revision B, every cell and net carry dont_touch, which refuses edits of their
# connections. It is lifted for each edit and set again.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set objects [list $inst]
    if {[$iterm getNet] ne "NULL"} {
        lappend objects [$iterm getNet]
    }
    if {$net ne "NULL"} {
        lappend objects $net
    }
    set held [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach object $objects state $held {
        $object setDoNotTouch $state
    }
}

# SPARES
# A spare is free while every input sits on its group's tie net and its output drives nothing,
# the QN of a flop only its scan chain.
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    if {[string match TIELO* [$master getName]]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
            if {$net eq "NULL" || ![string match *_tie [$net getName]]} {
                set free 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![string match SDF* [$master getName]]} {
            set free 0
        }
    }
    if {$free} {
        lappend spares [list [$inst getName] [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] ""] [centre_of $inst]]
    }
}

# Spares within reach of the register block, whose cells span the box of u_reg_core.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match u_reg_core.* [$inst getName]]} {
        lassign [centre_of $inst] x y
        lappend xs $x
        lappend ys $y
    }
}
set region [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set reach $::env(SPARE_RADIUS)
set counts [dict create]
foreach spare $spares {
    lassign [lindex $spare 2] x y
    lassign $region left bottom right top
    if {$x >= $left - $reach && $x <= $right + $reach && $y >= $bottom - $reach && $y <= $top + $reach} {
        dict incr counts [lindex $spare 1]
    }
}
puts [format "eco: register block %.1f %.1f %.1f %.1f um, free spares within %s um: %s" {*}$region $reach $counts]
set needed [dict create]
foreach {name type inputs output} $eco_gates {
    dict incr needed $type
}
dict for {type number} $needed {
    if {![dict exists $counts $type] || [dict get $counts $type] < $number} {
        error "eco: the patch needs $number $type within reach of the register block"
    }
}

# PLACES OF THE PATCH
# Every gate goes to the free spare of its type nearest the mean place of the cells that its
# nets reach. Gates of the patch count at the spare that they have so far, and a few rounds let
# the choices settle.
set fixed [dict create]
foreach {term name function} $eco_terms {
    set net [find_net $name]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        error "eco: term $term ($name) has no driver"
    }
    dict set fixed $term [centre_of $driver]
}
foreach {term inst pin} $eco_splices {
    set driver [driver_of [[[find_inst $inst] findITerm $pin] getNet]]
    dict set fixed $term [centre_of $driver]
}
foreach {term inst pin} $eco_outputs {
    dict set fixed $term [centre_of [find_inst $inst]]
}

proc gate_nets {inputs output} {
    set nets {}
    foreach {pin net} $inputs {
        lappend nets $net
    }
    lappend nets [lindex $output 1]
    return [lsort -unique $nets]
}

set chosen [dict create]
for {set round 0} {$round < 4} {incr round} {
    set taken {}
    set previous $chosen
    set chosen [dict create]
    foreach {name type inputs output} $eco_gates {
        # A gate that drives a register's D pin lies on that register's read path, so only
        # the register and the driver of the old net place it.
        set points {}
        set anchored [expr {[lindex $output 1] in [dict keys $eco_outputs]}]
        foreach net [gate_nets $inputs $output] {
            if {$anchored && ![dict exists $fixed $net]} {
                continue
            }
            if {[dict exists $fixed $net]} {
                lappend points [dict get $fixed $net]
            }
            foreach {other other_type other_inputs other_output} $eco_gates {
                if {$other eq $name || $net ni [gate_nets $other_inputs $other_output]} {
                    continue
                }
                if {[dict exists $chosen $other]} {
                    lappend points [lindex [dict get $chosen $other] 1]
                } elseif {[dict exists $previous $other]} {
                    lappend points [lindex [dict get $previous $other] 1]
                }
            }
        }
        if {![llength $points]} {
            error "eco: gate $name reaches no placed cell"
        }
        set mean [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                       [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
        set best {}
        foreach spare $spares {
            lassign $spare spare_name spare_type place
            if {$spare_type ne $type || $spare_name in $taken} {
                continue
            }
            set gap [distance $place $mean]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $spare_name $place]
            }
        }
        lappend taken [lindex $best 1]
        dict set chosen $name [lrange $best 1 2]
    }
}

proc driver_slack {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            return [get_property $pin slack_max]
        }
    }
    error "eco: net [$net getName] has no driver"
}

# NETS OF THE PATCH
# A term with buffered copies is taken from the nearest of the copies whose drivers have setup
# slack within the margin of the best one, so that the new load falls on a branch with room.
set touched {}
set patch_nets [dict create]
set copy_slacks [dict create]
foreach {term name function} $eco_terms {
    dict set patch_nets $term [buffered_copies [find_net $name]]
    foreach net [dict get $patch_nets $term] {
        dict set copy_slacks [$net getName] [driver_slack $net]
    }
}
foreach {term inst pin} $eco_splices {
    set iterm [[find_inst $inst] findITerm $pin]
    dict set patch_nets $term [list [$iterm getNet]]
}

proc net_for {term place} {
    if {![dict exists $::patch_nets $term]} {
        set net [$::block findNet eco_m1_$term]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block eco_m1_$term]
        }
        dict set ::patch_nets $term [list $net]
    }
    set copies [dict get $::patch_nets $term]
    if {[llength $copies] == 1} {
        return [lindex $copies 0]
    }
    set slacks [lmap net $copies {dict get $::copy_slacks [$net getName]}]
    set floor [expr {[tcl::mathfunc::max {*}$slacks] - $::env(ECO_SLACK_MARGIN)}]
    set best {}
    foreach net $copies slack $slacks {
        if {$slack < $floor} {
            continue
        }
        set gap [distance [centre_of [driver_of $net]] $place]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $net]
        }
    }
    return [lindex $best 1]
}

# The spare flop's QN already drives its scan chain, and the patch reads that net.
foreach {name type inputs output} $eco_gates {
    if {[string match SDF* $type]} {
        set inst [find_inst [lindex [dict get $chosen $name] 0]]
        dict set patch_nets [lindex $output 1] [list [[$inst findITerm [lindex $output 0]] getNet]]
    }
}

global_route -start_incremental

# EDITS
set table {}
foreach {name type inputs output} $eco_gates {
    lassign [dict get $chosen $name] spare place
    set inst [find_inst $spare]
    foreach {pin term} $inputs {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
        }
        set net [net_for $term $place]
        reconnect $iterm $net
        lappend touched $net
    }
    lassign $output pin term
    set iterm [$inst findITerm $pin]
    set net [net_for $term $place]
    if {[$iterm getNet] ne $net} {
        reconnect $iterm $net
    }
    lappend touched $net
    dict set placed $name $spare
}
foreach {term inst pin} $eco_outputs {
    set iterm [[find_inst $inst] findITerm $pin]
    set net [lindex [dict get $patch_nets $term] 0]
    reconnect $iterm $net
    lappend touched $net
}
set touched [lsort -unique [lmap net $touched {$net getName}]]

foreach name $touched {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# HELD WIRES
# The router would move neighbours to make way for the new wires. Every other net is made
# special for the route, so that its wires stand as they are.
set held {}
foreach net [$block getNets] {
    if {[$net getName] ni $touched && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        $net setSpecial
        lappend held $net
    }
}
detailed_route -droute_end_iter 64 -verbose 1
foreach net $held {
    $net clearSpecial
}
puts "eco: [llength $held] nets held through the route"
detailed_route -check_only

# SPARE USE
# Distances run from the spare to the farthest cell that its output reaches.
set handle [open $::env(RESULTS)/spare_use.txt w]
puts $handle "# generated by flow/eco.tcl from $::env(PATCH_NAME) on the routed database of $::env(LEVEL_NAME)"
puts $handle [format "%-20s %-22s %-60s %s" instance master function distance_um]
foreach {name type inputs output} $eco_gates {
    set inst [find_inst [dict get $placed $name]]
    set here [centre_of $inst]
    set loads {}
    set net [[$inst findITerm [lindex $output 0]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
            lappend loads [distance $here [centre_of [$iterm getInst]]]
        }
    }
    set terms [lmap {pin term} $inputs {set term}]
    set function "[lindex $output 1] = [regsub {x1$} $type {}]([join $terms {, }])"
    puts $handle [format "%-20s %-22s %-60s %.1f" [$inst getName] [[$inst getMaster] getName] $function [tcl::mathfunc::max {*}$loads]]
}
close $handle

# NETS ROUTED AGAIN
# The nets that the patch connects and the tie nets that it releases are all that may change.
set handle [open $::env(RESULTS)/eco_nets.txt w]
puts $handle [join $touched \n]
close $handle
set handle [open $::env(RESULTS)/rerouted.toml w]
puts $handle "# generated by flow/eco.tcl from $::env(PATCH_NAME) on the routed database of $::env(LEVEL_NAME):"
puts $handle "# the nets that the patch connects and the tie nets of the groups whose spares it takes"
puts $handle "\[\[goal\]\]"
puts $handle "figure = \"nets_rerouted\""
puts $handle "min = [llength $touched]"
puts $handle "max = [llength $touched]"
close $handle
puts "eco: [expr {[llength $eco_gates] / 4}] spares used, [llength $touched] nets routed again"

# SAVE
write_db $::env(RESULTS)/8_final.odb
write_def $::env(RESULTS)/8_final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(RESULTS)/8_final.v

# EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/8_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS)/8_final.spef
}

# PATCH TIMING
set report $::env(RESULTS)/eco_timing.rpt
set pins {}
foreach {name type inputs output} $eco_gates {
    set pin [expr {[string match SDF* $type] ? "D" : [lindex $output 0]}]
    lappend pins [get_pins [dict get $placed $name]/$pin]
}
report_checks -path_delay max -through $pins -group_path_count 10 -format end > $report
report_checks -path_delay min -through $pins -group_path_count 10 -format end >> $report
report_checks -path_delay max -through $pins -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -through $pins -fields {slew cap fanout} -digits 1 >> $report
set ::clock_tree_built 1
set ::env(STAGE) 8_final
source $::env(FLOW_DIR)/report.tcl
