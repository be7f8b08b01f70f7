# MEMORY CLOCK TAPS
# MACRO_CLOCK_PINS lists master/pin pairs of the memories' clock pins.

proc macro_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        foreach pair $::env(MACRO_CLOCK_PINS) {
            lassign [split $pair /] cell pin
            if {$cell eq $master} {
                lappend found [$inst findITerm $pin]
            }
        }
    }
    return $found
}

proc detach_macro_clocks {} {
    set detached {}
    foreach pin [macro_clock_pins] {
        lappend detached $pin [$pin getNet]
        $pin disconnect
    }
    puts "clock taps: [expr {[llength $detached] / 2}] memory clock pins taken off the clock"
    return $detached
}

# A leaf buffer drives register clock pins. Each memory gets a buffer of its own, fed from the
# input net of the leaf buffer nearest to it, so that it leads the flops around it by about the
# difference of the two buffers. Hung on a leaf net directly, a memory's pin load broke the
# clock slew limit on that leaf, and hung on the net above without a buffer it slowed that whole
# level by up to 100 ps.
# The nets that a clock reaches through buffers and inverters alone.
proc clock_tree_nets {root} {
    set tree [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && [lsearch -exact $tree $next] < 0} {
                    lappend tree $next
                    lappend queue $next
                }
            }
        }
    }
    return $tree
}

proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match {BUF*} [[$inst getMaster] getName]] || ![string match {clkbuf*} [$inst getName]]} {
            continue
        }
        set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        set input [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
        if {$output eq "" || $input eq "" || [$output getNet] eq "NULL"} {
            continue
        }
        set drives_registers 0
        foreach load [[$output getNet] getITerms] {
            if {[regexp {^S?DFF|^SDFH} [[[$load getInst] getMaster] getName]]} {
                set drives_registers 1
                break
            }
        }
        if {$drives_registers} {
            lappend leaves $inst [$input getNet]
        }
    }

    set pins_of {}
    foreach {pin root} $detached {
        dict lappend pins_of [[$pin getInst] getName] $pin $root
    }
    set master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
    set micron [$block getDbUnitsPerMicron]
    dict for {name entries} $pins_of {
        lassign $entries first root
        lassign [$first getAvgXY] found x y
        set best $root
        set best_distance inf
        # Only a leaf of the memory's own clock, behind no clock gate, may feed its tap.
        set tree [clock_tree_nets $root]
        foreach {inst net} $leaves {
            if {[lsearch -exact $tree $net] < 0} {
                continue
            }
            lassign [$inst getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        set buffer [odb::dbInst_create $block $master "clock_tap_[incr ::clock_tap_count]"]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set tap_net [odb::dbNet_create $block "[$buffer getName]_net"]
        $tap_net setSigType CLOCK
        foreach term [$buffer getITerms] {
            if {[$term isInputSignal]} {
                $term connect $best
            } elseif {[$term isOutputSignal]} {
                $term connect $tap_net
            }
        }
        foreach {pin net} $entries {
            $pin connect $tap_net
        }
        puts [format "clock tap: %s on %s through %s, %.1f um from the leaf" $name [$best getName] \
                  [$buffer getName] [expr {$best_distance / double($micron)}]]
    }
}
