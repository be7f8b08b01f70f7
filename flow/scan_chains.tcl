# SCAN CHAINS
# Flops are swapped to their SDFH twins after the floorplan and stitched into as many chains as
# there are scan_in ports after the first global placement. SDFH has only QN, so every link
# inverts. Flops with an asynchronous reset have no scan twin, and synchronizer first stages
# stay out by name.

proc scan_excluded {name} {
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} {
            continue
        }
        if {[scan_excluded [$inst getName]]} {
            lappend kept [$inst getName]
            continue
        }
        # odb swaps masters only with equal pin lists, so the flop is built anew under its name.
        set name [$inst getName]
        set pins {}
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL"} {
                lappend pins [[$pin getMTerm] getName] [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped, [llength $kept] left unscanned: $kept"
    return $swapped
}

# Flops are taken in serpentine order over bands of rows, so that each link runs to a
# neighbour. Names break ties.
proc scan_order {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row_band [expr {$y / $band}]
        set along [expr {$row_band % 2 ? -$x : $x}]
        lappend keyed [list $row_band $along [$inst getName] $inst]
    }
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap entry $keyed {lindex $entry 3}
}

# Flops behind one clock gate share a branch of the tree, so a link inside a branch sees
# almost no skew. Branches follow each other in serpentine order of their centres, and the
# flops of each branch in serpentine order among themselves.
proc scan_order_by_branch {flops band} {
    set branches [dict create]
    foreach inst $flops {
        dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {net members} $branches {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set row_band [expr {$y / $band}]
        set along [expr {$row_band % 2 ? -$x : $x}]
        lappend keyed [list $row_band $along $net [scan_order $members $band]]
    }
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    concat {*}[lmap entry $keyed {lindex $entry 3}]
}

proc remove_dead_logic {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [continue] : $pin}}]
    if {[llength $loads] > 0} {
        return
    }
    set drivers [lmap pin [$net getITerms] {$pin getInst}]
    foreach inst $drivers {
        if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
            return
        }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap pin [$inst getITerms] {
            expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}
        }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_logic $input
        }
    }
}

proc net_of {pin name} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $pin connect $net
    }
    return $net
}

# Each chain runs from its scan_in port through a share of the flops to its scan_out port.
# Where the RTL already passes scan_in into a block (the slices at the top), that path is kept
# as the RTL has it and the flops follow the block's scan_out, ahead of the port. Flops of a
# second clock end the last chain behind a lockup latch on the main clock, so that no chain
# changes clock without one.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set band [expr {int(10 * [$block getDbUnitsPerMicron])}]
    set main_clock [lindex $::env(SCAN_CLOCKS) 0]
    set other_names {}
    foreach clock [lrange $::env(SCAN_CLOCKS) 1 end] {
        foreach cell [all_registers -clock $clock -cells] {
            dict set other_names [[sta::sta_to_db_inst $cell] getName] $clock
        }
    }
    set flops {}
    set other {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $other_names [$inst getName]]} {
            lappend other $inst
        } else {
            lappend flops $inst
        }
    }
    set flops [scan_order_by_branch $flops $band]
    set other [scan_order_by_branch $other $band]

    set chains [llength [lmap bterm [$block getBTerms] {
        expr {[string match {scan_in\[*\]} [$bterm getName]] ? $bterm : [continue]}
    }]]
    set length [expr {([llength $flops] + $chains - 1) / $chains}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }

        # A scan_in that the RTL passes on keeps its loads, and the chain goes on from the
        # block output that drives scan_out. Otherwise the RTL ties scan_out low, and the tie
        # cell and buffer behind the port go once the port leaves them.
        set passed [llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
        }
        if {$passed} {
            # The net keeps its driver and loses the port, so it loses the port's name too.
            $old rename "scan_chain_${chain}_block_out"
            set net $old
        } elseif {$old ne "NULL"} {
            remove_dead_logic $old
        }

        foreach inst $members {
            [$inst findITerm SI] connect $net
            set net [net_of [$inst findITerm QN] "[$inst getName]_scan"]
        }

        # second clock behind its lockup latch
        # The latch is open while the main clock is low, so it holds the value of the last
        # flop through the high phase, while the flops of the second clock take it.
        if {$chain == $chains - 1 && [llength $other]} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LOCKUP_LATCH)] "scan_lockup_$chain"]
            set first [lindex $other 0]
            $latch setLocation {*}[$first getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[[lindex $members end] findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [net_of [$latch findITerm Q] "scan_lockup_${chain}_q"]
            foreach inst $other {
                [$inst findITerm SI] connect $net
                set net [net_of [$inst findITerm QN] "[$inst getName]_scan"]
            }
            puts "scan: chain $chain ends with a lockup latch and [llength $other] flops of [dict get $other_names [$first getName]]"
        }

        $scan_out connect $net
        puts "scan: chain $chain has [llength $members] flops of $main_clock"
    }
}

# CHAIN ORDER
# Each chain is traced from its scan_in port through buffers, inverters and the lockup latch,
# and each element is written on a line of its own. A slice stands for its own chain from the
# pin it is entered by to the pin it is left by. A flop's QN also feeds functional logic, so
# buffers and inverters count only where they lead on to the next element of the chain.
# Inverters on the way are listed, because the polarity of every link counts in a shift test.
proc next_on_chain {net {depth 0}} {
    set repeaters {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [$inst getMaster]
        set pin_name [[$pin getMTerm] getName]
        set master_name [$master getName]
        if {[$master isBlock]} {
            if {[string match {scan_in*} $pin_name]} {
                return [list slice $inst $pin {}]
            }
        } elseif {[string match SDFH* $master_name] && $pin_name eq "SI"} {
            return [list flop $inst $pin {}]
        } elseif {[string match DLL* $master_name] && $pin_name eq "D"} {
            return [list lockup $inst $pin {}]
        } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
            lappend repeaters $inst
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
            return [list port $bterm {} {}]
        }
    }
    if {$depth >= 100} {
        return {}
    }
    foreach inst $repeaters {
        set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        if {$output eq "" || [$output getNet] eq "NULL"} {
            continue
        }
        set step [next_on_chain [$output getNet] [expr {$depth + 1}]]
        if {[llength $step]} {
            lassign $step kind object pin inverters
            if {[string match INV* [[$inst getMaster] getName]]} {
                set inverters [linsert $inverters 0 [$inst getName]]
            }
            return [list $kind $object $pin $inverters]
        }
    }
    return {}
}

proc write_scan_chains {file} {
    set block [ord::get_db_block]
    set handle [open $file w]
    set chains [lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    foreach name $chains {
        regexp {\[(\d+)\]} $name -> chain
        puts $handle "chain $chain"
        puts $handle "scan_in $name"
        set net [[$block findBTerm $name] getNet]
        set flops 0
        while 1 {
            set step [next_on_chain $net]
            if {![llength $step]} {
                close $handle
                error "scan chain $chain breaks at net [$net getName]"
            }
            lassign $step kind object pin inverters
            foreach inverter $inverters {
                puts $handle "inverter $inverter"
            }
            if {$kind eq "port"} {
                puts $handle "scan_out [$object getName]"
                break
            }
            if {$kind eq "slice"} {
                set pin_name [[$pin getMTerm] getName]
                set out_name [string map {scan_in scan_out} $pin_name]
                puts $handle "slice [$object getName] $pin_name $out_name"
                set net [[$object findITerm $out_name] getNet]
            } elseif {$kind eq "flop"} {
                puts $handle "flop [$object getName]"
                incr flops
                set net [[$object findITerm QN] getNet]
            } else {
                puts $handle "lockup [$object getName]"
                set net [[$object findITerm Q] getNet]
            }
        }
        puts $handle "end $chain $flops"
        puts "scan: chain $chain traced, $flops flops"
    }
    close $handle
}

# CONSTANT TREES
# The enables that case analysis holds constant reach their pins through buffer trees whose slew
# no repair sees, so a later repair may downsize their buffers at will. Once placement has sized
# them with margin they carry dont_touch. Their nets stay free, so that repair can still buffer
# a net that the tree builder or the router stretched.
proc hold_constant_trees {ports} {
    set block [ord::get_db_block]
    set held {}
    set nets {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            lappend held [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    if {[llength $held]} {
        set_dont_touch [get_cells $held]
    }
    puts "constant trees: [llength $held] buffers of $ports held"
}
