# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner_tag [dict get {slow SS typical TT fast FF} $::env(CORNER)]

foreach vt $::env(CELL_VTS) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*] 0]
    }
}
foreach macro $::env(MACRO_CELLS) {
    if {$macro eq "fmc_slice"} {
        read_liberty $::env(SLICE_VIEWS)/fmc_slice_$::env(CORNER).lib
    } else {
        read_liberty $lib_dir/$macro.lib
    }
}

# Barred cells are the platform's congestion list, the flops without a scan twin and, until
# repair needs them, the SLVT cells.
set_dont_use $::env(DONT_USE_CELLS)
