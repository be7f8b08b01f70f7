# SPARE CELLS
# Groups of one mix stand on a regular grid over the standard-cell area, each cell placed
# beside the others of its group and legalized with the rest. Gate inputs and flop data pins
# hang on the group's tie cell, outputs stay open. Flops take the main clock, so that the tree
# builder balances them with the registers, and join the chains like any other flop.

proc microns_of {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Row spans left free by hard placement blockages and by macros with their halo, as
# {bottom top left right} in database units.
proc free_row_spans {} {
    set block [ord::get_db_block]
    set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
    set obstacles {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                   [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set bottom [$box yMin]
        set top [$box yMax]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach obstacle $obstacles {
            lassign $obstacle left low right high
            if {$low >= $top || $high <= $bottom} {
                continue
            }
            set cut {}
            foreach piece $pieces {
                lassign $piece start end
                if {$right <= $start || $left >= $end} {
                    lappend cut $piece
                    continue
                }
                if {$left > $start} {
                    lappend cut [list $start $left]
                }
                if {$right < $end} {
                    lappend cut [list $right $end]
                }
            }
            set pieces $cut
        }
        foreach piece $pieces {
            lappend spans [list $bottom $top {*}$piece]
        }
    }
    return $spans
}

# The fewest nodes of a regular grid, and no fewer than the least count, that leave no point of
# the area farther than the radius from a node and put no node above the ceiling. A node serves
# a cell of w by h around it out to w/2 + h/2.
proc spare_grid {width height radius least ceiling} {
    set best {}
    for {set columns 1} {$columns <= 64} {incr columns} {
        for {set rows 1} {$rows <= 64} {incr rows} {
            set reach [expr {$width / (2.0 * $columns) + $height / (2.0 * $rows)}]
            if {$reach > $radius || $columns * $rows < $least || $height * ($rows - 0.5) / $rows > $ceiling} {
                continue
            }
            set entry [list [expr {$columns * $rows}] $reach $columns $rows]
            if {$best eq "" || [lindex $entry 0] < [lindex $best 0] ||
                ([lindex $entry 0] == [lindex $best 0] && $reach < [lindex $best 1])} {
                set best $entry
            }
        }
    }
    if {$best eq ""} {
        error "spares: no grid of 64 by 64 or fewer nodes reaches every point within $radius um"
    }
    return $best
}

proc insert_spares {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]

    # MIX
    set tie [$db findMaster $::env(SPARE_TIE)]
    set mix {}
    foreach {name number} $::env(SPARE_MIX) {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no cell $name"
        }
        regexp {^([A-Z0-9]+?)x} $name -> kind
        lappend mix [string tolower $kind] $master $number
    }
    set spares [tcl::mathop::+ {*}[lmap {kind master number} $mix {set number}]]

    # STANDARD-CELL AREA
    # Spans too short for a group are the ends of rows beside blockages, where only end caps go.
    set group_width [$tie getWidth]
    foreach {kind master number} $mix {
        incr group_width [expr {$number * [$master getWidth]}]
    }
    set spans [lmap span [free_row_spans] {
        expr {[lindex $span 3] - [lindex $span 2] >= $group_width ? $span : [continue]}
    }]
    if {![llength $spans]} {
        error "spares: no free row to place them in"
    }
    set left [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 2}]]
    set right [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 3}]]
    set bottom [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
    set top [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
    set width [microns_of [expr {$right - $left}]]
    set height [microns_of [expr {$top - $bottom}]]

    # AMOUNT
    # The share counts against the standard cells placed so far.
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
            incr cells
        }
    }
    set least [expr {int(ceil($::env(SPARE_SHARE) * $cells / $spares))}]

    # Revision B cedes the north strip of the top, which holds only the north ports' buffers in
    # revision A. Nodes stay below it, so that no spare flop draws a clock branch into the strip.
    set ceiling [expr {(1.0 - $::env(SPARE_NORTH_RESERVE)) * [microns_of [[$block getDieArea] yMax]] - [microns_of $bottom]}]
    lassign [spare_grid $width $height $::env(SPARE_RADIUS) $least $ceiling] count reach columns rows

    set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
    set scan_enable [[$block findBTerm scan_en] getNet]

    # GROUPS
    set plan [open $::env(RESULTS)/spares.txt w]
    puts $plan [format "cells %d spares %d share %.4f" $cells [expr {$count * $spares}] [expr {double($count * $spares) / $cells}]]
    puts $plan [format "grid %d %d radius %.3f reach %.3f area %.3f %.3f %.3f %.3f" $columns $rows \
                    $::env(SPARE_RADIUS) $reach [microns_of $left] [microns_of $bottom] [microns_of $right] [microns_of $top]]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set gates {}
    set tie_nets {}
    set group 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set node_x [expr {$left + ($column + 0.5) * ($right - $left) / $columns}]
            set node_y [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $rows}]

            # The group goes to the free row span nearest the node, centred on it where the
            # span is long enough.
            set name [format "spare_g%02d" $group]
            set members [list [list tielo $tie 1]]
            foreach {kind master number} $mix {
                lappend members [list $kind $master $number]
            }
            set chosen {}
            foreach span $spans {
                lassign $span low high start end
                set x [expr {min(max($node_x - $group_width / 2, $start), $end - $group_width)}]
                set y [expr {($low + $high) / 2.0}]
                set distance [expr {abs($x + $group_width / 2 - $node_x) + abs($y - $node_y)}]
                if {$chosen eq "" || $distance < [lindex $chosen 0]} {
                    set chosen [list $distance $x $low]
                }
            }
            if {$chosen eq ""} {
                error "spares: no free row span takes $name"
            }
            lassign $chosen distance x y
            set x [expr {int($x / $site_width) * $site_width}]
            puts $plan [format "group %s node %.3f %.3f placed %.3f %.3f" $name [microns_of $node_x] [microns_of $node_y] \
                            [microns_of [expr {$x + $group_width / 2}]] [microns_of $y]]

            set tie_net [odb::dbNet_create $block "${name}_tie"]
            foreach member $members {
                lassign $member kind master number
                for {set index 0} {$index < $number} {incr index} {
                    set cell [expr {$kind eq "tielo" ? "${name}_tielo" : "${name}_${kind}_$index"}]
                    set inst [odb::dbInst_create $block $master $cell]
                    set flop [expr {[$master findMTerm CLK] ne "NULL"}]
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    incr x [$master getWidth]
                    foreach pin [$inst getITerms] {
                        set mterm [$pin getMTerm]
                        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                            continue
                        }
                        set pin_name [$mterm getName]
                        if {$kind eq "tielo"} {
                            $pin connect $tie_net
                        } elseif {[$mterm getIoType] ne "INPUT"} {
                            continue
                        } elseif {$flop && $pin_name eq "CLK"} {
                            $pin connect $clock_net
                        } elseif {$flop && $pin_name eq "SE"} {
                            $pin connect $scan_enable
                        } elseif {$flop && $pin_name eq "SI"} {
                            continue
                        } else {
                            $pin connect $tie_net
                        }
                    }
                    puts $plan "cell $cell [$master getName]"
                    if {!$flop} {
                        lappend gates $cell
                    }
                }
            }
            lappend tie_nets "${name}_tie"
            incr group
        }
    }
    close $plan

    # Flops stay free of dont_touch, because the tree builder stops on one.
    set_dont_touch [get_cells $gates]
    set_dont_touch [get_nets $tie_nets]
    puts [format "spares: %d groups on a grid of %d by %d, every point within %.1f um of a node, %d spares a group" \
              $count $columns $rows $reach $spares]
}
