set platform $::env(FLOW_HOME)/platforms/asap7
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
read_def $::env(RESULTS)/$::env(STAGE).def

# Supply wires hide the cells at this scale, so only cells, macros, pins and, once routed, the
# signal wires are drawn.
set hidden {Nets/Power Nets/Ground Tracks/* Instances/Physical/*}
if {!$::env(IMAGE_WIRES)} {
    lappend hidden Layers/*
}
set options {}
foreach option $hidden {
    lappend options -display_option [list $option false]
}
# At the top the cells are smaller than a pixel, so their density is drawn instead.
if {$::env(IMAGE_DENSITY)} {
    lappend options -display_option [list "Heat Maps/Placement Density" true]
} elseif {!$::env(IMAGE_WIRES)} {
    # The viewer leaves out cells under about a pixel high, and a slice row of 0.27 um is 0.9
    # pixel at 360 pixels, so the detailed view is turned on to draw every cell.
    lappend options -display_option [list "Misc/Detailed view" true]
}
save_image {*}$options -width $::env(IMAGE_WIDTH) $::env(IMAGE)
