# EXTRACTION AS SIGN-OFF READS IT
# A stage on a routed layout writes it as DEF and has OpenROAD extract it as sign-off does
# (flow/signoff_parasitics.tcl). The SPEF is read at every corner of the session.
proc signoff_run {task name args} {
    set log $::env(RESULTS)/${name}_$task[expr {[dict exists $args CORNER] ? "_[dict get $args CORNER]" : ""}].log
    set command [list env TASK=$task DEF=$::env(RESULTS)/$name.def SPEF=$::env(RESULTS)/$name.spef]
    foreach {key value} $args {
        lappend command $key=$value
    }
    lappend command openroad -no_splash -no_init -threads 2 -exit $::env(FLOW_DIR)/signoff_parasitics.tcl
    foreach word [concat $command $log] {
        if {[string first ' $word] >= 0} {
            error "a quote in '$word'"
        }
    }
    return "[join [lmap word $command { string cat ' $word ' }]] > '$log' 2>&1 || { tail -5 '$log'; exit 1; }"
}

proc signoff_extraction {name} {
    write_def $::env(RESULTS)/$name.def
    exec sh -c [signoff_run extract $name] >@ stdout 2>@ stderr
    foreach corner $::corners {
        if {[llength $::corners] > 1} {
            read_spef -corner $corner $::env(RESULTS)/$name.spef
        } else {
            read_spef $::env(RESULTS)/$name.spef
        }
    }
}

# REFERENCE REGISTERS
# Sign-off times one corner a session, and the port helper then names the register clock pin
# nearest the mean arrival at that corner. Registers at the mean differ by some picoseconds in
# their early and late arrivals, so the register that the helper takes with every corner loaded
# gave port budgets up to 4 ps off sign-off's (run g12). OpenROAD names sign-off's register at each
# corner on the same SPEF, and the stage's constraints count from the register whose early and
# late arrivals come nearest to those of the named one at every corner.
proc signoff_references {name sdc} {
    set jobs {}
    foreach corner $::corners {
        lappend jobs "( [signoff_run references $name CORNER $corner SDC $sdc ARRIVALS $::env(RESULTS)/${name}_$corner.arrivals] ) &\npids=\"\$pids \$!\""
    }
    exec sh -c "pids=\n[join $jobs "\n"]\nstatus=0\nfor job in \$pids; do wait \$job || status=1; done\nexit \$status" \
        >@ stdout 2>@ stderr

    set named {}
    set arrivals {}
    foreach corner $::corners {
        set source [open $::env(RESULTS)/${name}_$corner.arrivals]
        foreach line [split [string trimright [read $source] \n] \n] {
            if {[regexp {^reference (\S+) (\S+)$} $line -> clock label]} {
                dict set named $clock $corner $label
            } elseif {[regexp {^arrival (\S+) (\S+) (\S+) (\S+)$} $line -> clock pin early late]} {
                dict set arrivals $clock $pin $corner [list $early $late]
            } else {
                error "unread line in ${name}_$corner.arrivals: $line"
            }
        }
        close $source
    }
    set ::flow_reference {}
    dict for {clock by_corner} $named {
        if {[dict size $by_corner] != [llength $::corners]} {
            error "$clock has a reference register at [dict keys $by_corner] only"
        }
        set best ""
        set best_gap 1e9
        foreach pin [lsort [dict keys [dict get $arrivals $clock]]] {
            set times [dict get $arrivals $clock $pin]
            if {[dict size $times] != [llength $::corners]} {
                continue
            }
            set gap 0.0
            foreach corner $::corners {
                set label [dict get $by_corner $corner]
                if {![dict exists $arrivals $clock $label $corner]} {
                    error "no arrival at $label, the reference register of $clock at $corner"
                }
                lassign [dict get $arrivals $clock $label $corner] target_early target_late
                lassign [dict get $times $corner] early late
                set gap [expr {max($gap, abs($early - $target_early), abs($late - $target_late))}]
            }
            if {$gap < $best_gap} {
                set best $pin
                set best_gap $gap
            }
        }
        set found [get_pins $best]
        if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $best} {
            error "the name $best does not select its own pin alone"
        }
        dict set ::flow_reference $clock $best
        puts [format "reference %s: %s, %.2f ps at most from sign-off's register at each corner (%s)" $clock $best \
            $best_gap [join [lmap corner $::corners { string cat "$corner " [dict get $by_corner $corner] }] ", "]]
    }

    # The stage's copy of the constraints takes these registers in place of the helper's choice.
    set source [open $sdc]
    set text [read $source]
    close $source
    set helper_line {^source /opt/signoff/sdc\.tcl$}
    if {![regexp -line $helper_line $text]} {
        error "$sdc does not source the port helper"
    }
    regsub -line $helper_line $text "&\nsource $::env(FLOW_DIR)/reference_override.tcl" text
    set copy $::env(RESULTS)/$name.sdc
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    return $copy
}
