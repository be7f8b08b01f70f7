# SIGN-OFF PARASITICS (OpenROAD, one session a task)
# The layout tool's own extraction gave clock nets 10.6% more capacitance than sign-off's and put
# the mean clock arrival at SS 10 ps earlier, so that a port path read 21 ps better than at
# sign-off (run g12, revision B of the grade, scan_in[3]). The routed layout is therefore read
# from DEF in OpenROAD, as sign-off reads it, and extracted there.
#
# TASK=extract: gives the cut layers the kit's via resistance, extracts, writes SPEF.
# TASK=references: reads CORNER's libraries, that SPEF and the SDC, and writes which register
# clock pin the port helper takes for each clock at this corner alone, as sign-off times one
# corner a session, with the early and late clock arrival at every rising-edge register.
set platform $::env(FLOW_HOME)/platforms/asap7

if {$::env(TASK) eq "references"} {
    set corner_tag [dict get {slow SS typical TT fast FF} $::env(CORNER)]
    foreach vt $::env(CELL_VTS) {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*] 0]
        }
    }
    foreach macro $::env(MACRO_CELLS) {
        if {$macro eq "fmc_slice"} {
            read_liberty $::env(SLICE_VIEWS)/fmc_slice_$::env(CORNER).lib
        } else {
            read_liberty $platform/lib/NLDM/$macro.lib
        }
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_CELLS) {
    if {$macro eq "fmc_slice"} {
        read_lef $::env(SLICE_VIEWS)/fmc_slice.lef
    } else {
        read_lef $platform/lef/$macro.lef
    }
}
read_def $::env(DEF)

if {$::env(TASK) eq "extract"} {
    # The platform's RC file gives each via's resistance in kilo-ohms; the database wants ohms. A
    # cut layer that the file does not name takes the value of the cut layer below it.
    set source [open $platform/setRC.tcl]
    set values {}
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilo_ohms]} {
            dict set values $via [expr {$kilo_ohms * 1000.0}]
        }
    }
    close $source
    if {[dict size $values] == 0} {
        error "no via resistance in $platform/setRC.tcl"
    }
    set ohms 0.0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "CUT"} {
            continue
        }
        if {[dict exists $values [$layer getName]]} {
            set ohms [dict get $values [$layer getName]]
        }
        $layer setResistance $ohms
        puts [format "via resistance %s %.1f ohm" [$layer getName] $ohms]
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
    puts "signoff parasitics written: $::env(SPEF)"
    exit
}

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set output [open $::env(ARRIVALS) w]
set clocks {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    puts $output "reference $clock $label"
    lappend clocks $clock
}
if {[llength $clocks] == 0} {
    error "the port helper named no reference register"
}
foreach clock [lsort -unique $clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock]} {
            continue
        }
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            puts $output "arrival $clock [get_full_name $pin] $early $late"
        }
    }
}
close $output
puts "signoff references written: $::env(ARRIVALS)"
