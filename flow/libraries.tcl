# LIBRARIES
# Stages up to placement load one corner. From the clock tree on, CORNERS names slow and fast,
# so that setup is repaired at SS and hold at FF in one session.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corners $::env(CORNER)
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    set corners $::env(CORNERS)
    define_corners {*}$corners
}

foreach corner $corners {
    set corner_tag [dict get {slow SS typical TT fast FF} $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $::env(CELL_VTS) {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty {*}$scope [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*] 0]
        }
    }
    # The memories have a typical view only, which stands for every corner. A library name can
    # be read once, so the later corners get a copy under a name of their own.
    foreach macro $::env(MACRO_CELLS) {
        if {$macro eq "fmc_slice"} {
            read_liberty {*}$scope $::env(SLICE_VIEWS)/fmc_slice_$corner.lib
        } elseif {$corner eq [lindex $corners 0]} {
            read_liberty {*}$scope $lib_dir/$macro.lib
        } else {
            file mkdir $::env(RESULTS)/views
            set source [open $lib_dir/$macro.lib]
            set text [read $source]
            close $source
            set copy $::env(RESULTS)/views/${macro}_$corner.lib
            set target [open $copy w]
            puts -nonewline $target [regsub {library\s*\(\s*\w+\s*\)} $text "library (${macro}_$corner)"]
            close $target
            read_liberty {*}$scope $copy
        }
    }
}

# Barred cells are the platform's congestion list, the flops without a scan twin and, until
# repair needs them, the SLVT cells.
set_dont_use $::env(DONT_USE_CELLS)

# Steps that the layout tool at hand gives under names of the flow's own.
source $::env(LAYOUT_PROCS)
