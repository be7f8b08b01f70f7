# Worst setup path of each class of the level at one stage, one line a class. A class whose
# pins match nothing is an error, so that a renamed register cannot drop out of the table.
source $::env(FLOW_DIR)/read_stage.tcl

# PARASITICS
# The final stage is read with its extracted parasitics, global routes with their own estimate.
switch $::env(PREVIOUS_STAGE) {
    8_final {
        foreach corner $corners {
            read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $::env(RESULTS)/8_final.spef
        }
    }
    6_groute - 7_droute {estimate_parasitics -global_routing}
    default {estimate_parasitics -placement}
}

proc class_objects {patterns kind} {
    set pins {}
    foreach pattern $patterns {
        switch $kind {
            port {set found [get_ports -quiet $pattern]}
            register {set found [get_cells -quiet $pattern]}
            data {set found [get_pins -quiet $pattern/D]}
            macro {set found [get_cells -quiet $pattern]}
        }
        if {[llength $found] == 0} {
            error "path class: $pattern matches no $kind"
        }
        lappend pins {*}$found
    }
    return $pins
}

set report [open $::env(REPORT) w]
set details $::env(REPORT).paths
file delete $details
puts $report [format "%-34s %9s  %s" class slack_ps "startpoint -> endpoint"]

# $from and $to are lists of {kind patterns}, empty for any
proc report_class {name from to} {
    global report
    set options {}
    if {[llength $from]} {
        lappend options -from [class_objects [lindex $from 1] [lindex $from 0]]
    }
    if {[llength $to]} {
        lappend options -to [class_objects [lindex $to 1] [lindex $to 0]]
    }
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options]
    if {[llength $paths] == 0} {
        error "path class $name: no timed path"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [expr {[get_property $path slack]}]
    puts $report [format "%-34s %9.1f  %s -> %s" $name $slack $start $end]
    global details
    report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {slew cap fanout} \
        -digits 1 {*}$options -format full_clock_expanded >> $details
}

report_class all {} {}
foreach class $::env(PATH_CLASSES) {
    lassign $class name from to
    report_class $name $from $to
}
close $report
