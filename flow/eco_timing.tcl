source $::env(FLOW_DIR)/read_stage.tcl

# EXTRACTED WIRES
# Sign-off times hold at SS, TT and FF, each alone, and the repair before this stage saw SS and
# FF together on its own selective extraction. This stage reads all three corners on sign-off's
# extraction of the routed design, made before the SDC is read (SDC_ON_EXTRACTION), with the
# port budgets counted as sign-off counts them at each corner.
if {!([info exists ::env(SDC_ON_EXTRACTION)] && $::env(SDC_ON_EXTRACTION))} {
    error "eco: the stage needs SDC_ON_EXTRACTION"
}
set_propagated_clock [all_clocks]

proc endpoint_slack {pin delay} {
    set paths [find_timing_paths -path_delay $delay -to $pin -group_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# SETUP REPAIR
# Where ECO_SETUP_REPAIR is set, the layout tool first repairs setup on these wires against the
# stage's setup margin, for ends whose path holds no delay cell to give back, such as revision
# B's scan inputs into the slices (23 ps short here in run g12, where the repair before the
# stage had timed the port budgets from another register).
if {[info exists ::env(ECO_SETUP_REPAIR)] && $::env(ECO_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}

# HOLD CELLS AT THE LAST ENDS
# Each end under the hold margin gets the smallest delay cell that lifts hold over the margin
# and leaves setup over its own margin at every corner, tried and taken back one at a time. An
# end that no cell mends stays as it is and is listed.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_floor $::env(ECO_HOLD_FLOOR)
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $hold_margin] {
    lappend ends [get_full_name [get_property $path endpoint]]
}
set ends [lsort -unique $ends]
puts "eco: [llength $ends] ends under a hold margin of $hold_margin ps"

# The candidate places are the input pins along the end's worst hold path, from the end back to
# the port or register that starts it, so that the delay can go on a branch that the end's
# setup path does not share. Every end behind a candidate pin must keep its setup margin. A
# frozen cell keeps its logic, and only the net at its pin gets the delay cell, as hold repair
# does there.
proc hold_path_loads {pin} {
    set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
    set loads {}
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "input"} {
            continue
        }
        lappend loads $point_pin
    }
    return [lreverse $loads]
}

proc insert_hold_cell {master load inst location index} {
    set frozen [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    unset_dont_use $master
    insert_buffer -buffer_cell $master -load_pins $load -location $location \
        -buffer_name eco_hold_$index -net_name eco_hold_$index
    set_dont_use $master
    $inst setDoNotTouch $frozen
}

proc worst_setup_behind {load} {
    set worst 1e9
    foreach end [get_fanout -from $load -endpoints_only] {
        if {[get_property $end is_port] && [get_property $end direction] eq "input"} {
            continue
        }
        set worst [expr {min($worst, [endpoint_slack $end max])}]
    }
    return $worst
}

# A delay cell already on the path may also take another of the listed cells, a finer step
# than a cell more where an end's setup leaves less room than the smallest cell takes.
proc replace_hold_cell {name master} {
    unset_dont_use $master
    replace_cell [get_cells $name] $master
    set_dont_use $master
}

set mended 0
set index 0
foreach end $ends {
    set pin [get_pins $end]
    set before_hold [endpoint_slack $pin min]
    set before_setup [endpoint_slack $pin max]
    set hold $before_hold
    set taken {}
    # An end over the floor whose setup leaves no room for the smallest cell is left untried, to
    # keep the stage short.
    if {$hold >= $hold_floor && $before_setup < $setup_margin + $::env(ECO_SMALLEST_DELAY)} {
        puts [format "eco: %s left untried, hold %.1f ps, setup %.1f ps" $end $hold $before_setup]
        continue
    }
    # A round that reaches no margin keeps the cell that lifts hold most, and the next round
    # goes on from there, up to ECO_ROUNDS cells an end.
    for {set round 0} {$round < $::env(ECO_ROUNDS) && $hold < $hold_margin} {incr round} {
        set best [list $hold]
        foreach load [hold_path_loads $pin] {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $load]]]
            set location [lmap coordinate [$inst getLocation] {expr {$coordinate / 1000.0}}]
            foreach master $::env(ECO_HOLD_CELLS) {
                begin_trial
                insert_hold_cell $master $load $inst $location $index
                set trial_hold [endpoint_slack $pin min]
                set trial_setup [worst_setup_behind $load]
                end_trial -undo
                puts [format "eco: %s before %s with %s, hold %.1f ps, setup behind %.1f ps" $end \
                    [get_full_name $load] $master $trial_hold $trial_setup]
                if {$trial_setup < $setup_margin} {
                    continue
                }
                # The smallest cell that reaches the margin wins, else the one that lifts hold most.
                set reaches [expr {$trial_hold >= $hold_margin}]
                set best_reaches [expr {[lindex $best 0] >= $hold_margin}]
                if {($reaches && !$best_reaches) || (!$reaches && !$best_reaches && $trial_hold > [lindex $best 0] + 0.5)} {
                    set best [list $trial_hold $master $load $inst $location insert]
                }
            }
            set name [$inst getName]
            if {![regexp {^(hold|eco_hold_)[0-9]+$} $name] || [$inst isDoNotTouch]} {
                continue
            }
            foreach master $::env(ECO_HOLD_CELLS) {
                if {$master eq [[$inst getMaster] getName]} {
                    continue
                }
                begin_trial
                replace_hold_cell $name $master
                set trial_hold [endpoint_slack $pin min]
                set trial_setup [worst_setup_behind $load]
                end_trial -undo
                puts [format "eco: %s at %s as %s, hold %.1f ps, setup behind %.1f ps" $end $name $master \
                    $trial_hold $trial_setup]
                if {$trial_setup < $setup_margin} {
                    continue
                }
                set reaches [expr {$trial_hold >= $hold_margin}]
                set best_reaches [expr {[lindex $best 0] >= $hold_margin}]
                if {($reaches && !$best_reaches) || (!$reaches && !$best_reaches && $trial_hold > [lindex $best 0] + 0.5)} {
                    set best [list $trial_hold $master $load $inst $location replace]
                }
            }
        }
        if {[llength $best] == 1} {
            break
        }
        lassign $best hold master load inst location kind
        if {$kind eq "replace"} {
            replace_hold_cell [$inst getName] $master
            lappend taken "$master at [$inst getName]"
        } else {
            insert_hold_cell $master $load $inst $location $index
            lappend taken "$master before [get_full_name $load]"
            incr index
        }
        set hold [endpoint_slack $pin min]
    }
    if {$hold >= $hold_floor && [llength $taken]} {
        incr mended
    }
    puts [format "eco: %s %s, hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" $end \
        [expr {[llength $taken] ? "takes [join $taken {, }]" : "left"}] $before_hold $hold $before_setup [endpoint_slack $pin max]]
}
puts "eco: $mended of [llength $ends] ends reach the floor of $hold_floor ps with new cells"

# SETUP AT THE LAST ENDS
# The hold margin above stands up to 5 ps over sign-off's reading at some ends, and the setup
# margin 8.4 ps under it, so an end can leave this stage short of setup at sign-off while it
# keeps hold to spare. Each end under the setup margin tries every hold buffer on its worst
# setup path, taken out or given another delay cell, and keeps the change that gains most setup
# while every end behind the buffer keeps the hold margin at every corner.
proc setup_path_hold_buffers {pin} {
    set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
    set found {}
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $point_pin]
        if {[regexp {^(hold|eco_hold_)[0-9]+$} [get_full_name $cell]]} {
            lappend found [list $cell $point_pin]
        }
    }
    return $found
}

# The layout tool keeps a buffer next to a port, or on a net with dont_touch.
proc touches_port {name} {
    foreach pin [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [$net isDoNotTouch])} {
            return 1
        }
    }
    return 0
}

# A buffer is taken out, or its cell replaced, by its name, which a trial keeps.
proc apply_setup_change {name change} {
    set cell [get_cells $name]
    if {[llength $cell] != 1} {
        error "eco: no single cell $name"
    }
    if {$change eq "remove"} {
        remove_buffers $cell
    } else {
        unset_dont_use $change
        replace_cell $cell $change
        set_dont_use $change
    }
}

if {[info exists ::env(ECO_SETUP_PASS)] && $::env(ECO_SETUP_PASS)} {
    set setup_ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max $setup_margin] {
        lappend setup_ends [get_full_name [get_property $path endpoint]]
    }
    set setup_ends [lsort -unique $setup_ends]
    puts "eco: [llength $setup_ends] ends under a setup margin of $setup_margin ps"
    set gained 0
    foreach end $setup_ends {
        set pin [get_pins $end]
        set before_setup [endpoint_slack $pin max]
        set before_hold [endpoint_slack $pin min]
        set taken {}
        for {set round 0} {$round < $::env(ECO_ROUNDS) && [endpoint_slack $pin max] < $setup_margin} {incr round} {
            set best [list [endpoint_slack $pin max]]
            foreach pair [setup_path_hold_buffers $pin] {
                lassign $pair cell output
                set name [get_full_name $cell]
                set master [get_property [get_lib_cells -of_objects $cell] name]
                # A cell with dont_touch stays, and only a plain buffer can be taken out.
                if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} {
                    continue
                }
                set changes [lsearch -all -inline -not -exact $::env(ECO_HOLD_CELLS) $master]
                if {[string match BUF* $master] && ![touches_port $name]} {
                    set changes [concat remove $changes]
                }
                set ends_behind [get_fanout -from $output -endpoints_only]
                foreach change $changes {
                    begin_trial
                    apply_setup_change $name $change
                    set trial_setup [endpoint_slack $pin max]
                    set trial_hold 1e9
                    foreach behind $ends_behind {
                        if {![get_property $behind is_port]} {
                            set trial_hold [expr {min($trial_hold, [endpoint_slack $behind min])}]
                        }
                    }
                    end_trial -undo
                    puts [format "eco: %s with %s %s, setup %.1f ps, hold behind %.1f ps" $end $name $change \
                        $trial_setup $trial_hold]
                    if {$trial_hold >= $hold_margin && $trial_setup > [lindex $best 0] + 0.5} {
                        set best [list $trial_setup $name $change]
                    }
                }
            }
            if {[llength $best] == 1} {
                break
            }
            lassign $best trial_setup name change
            apply_setup_change $name $change
            lappend taken "$name $change"
        }
        if {[llength $taken]} {
            incr gained
        }
        puts [format "eco: %s %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $end \
            [expr {[llength $taken] ? "takes [join $taken {, }]" : "left"}] $before_setup [endpoint_slack $pin max] \
            $before_hold [endpoint_slack $pin min]]
    }
    puts "eco: $gained of [llength $setup_ends] ends gain setup"
}

# ROUTE THE CHANGE
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(RESULTS)/$::env(STAGE)_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1

signoff_extraction $::env(STAGE)_end
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/save_stage.tcl
