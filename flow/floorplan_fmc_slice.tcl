source $::env(FLOW_DIR)/read_design.tcl

# CORE SIZE
# The core is sized for the scan netlist, so each DFFHQN is counted at the area of its SDFH twin.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
        set twin [$db findMaster SDFHx${drive}_$suffix]
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($micron * $micron)}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}
set row $::env(ROW_HEIGHT)
set site $::env(SITE_WIDTH)

# The outline was frozen at the RTL freeze, so the core follows from it and the size above
# only tells the utilization that the netlist reaches in it.
set margin $::env(CORE_MARGIN)
set core_height [expr {floor(($::env(DIE_HEIGHT) - 2 * $margin) / $row + 1e-6) * $row}]
set core_width [expr {floor(($::env(DIE_WIDTH) - 2 * $margin) / $site + 1e-6) * $site}]
puts [format "slice core: cells %.1f um2, scan growth %.1f um2, macros %.1f um2, %.2f x %.2f um, utilization %.1f%%" \
          $cell_area $scan_growth $macro_area $core_width $core_height \
          [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

# OUTLINE
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# TILE BUFFERS
# Both buffers stand on the east edge of the core, stacked around the middle, in R0 so that
# their M4 pins face west towards the corner turn. The stack starts on a multiple of 2.16 um,
# where rows and M4 tracks meet, so that every pin lies on a track.
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($micron)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]
set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}}]]
set stack_height [expr {[llength $buffers] * [[[lindex $buffers 0] getMaster] getHeight] / double($micron)}]
set y [expr {round(($core_middle - $stack_height / 2.0) / 2.16) * 2.16}]
# The first buffer goes on top, nearer the north pins where the packer starts the drain.
foreach inst [lreverse $buffers] {
    set width [expr {[[$inst getMaster] getWidth] / double($micron)}]
    set height [expr {[[$inst getMaster] getHeight] / double($micron)}]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] \
        -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + $height}]
}

# PINS
# Everything is on the north edge: pixels over the west half, packed words over the east half,
# and configuration, clock, reset and test in the middle.
proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}
set west_end [expr {0.42 * $die_width}]
set east_start [expr {0.58 * $die_width}]
set_io_pin_constraint -region top:0-$west_end -pin_names [port_names {pix_valid pix_data[*] pix_last}]
set_io_pin_constraint -region top:$east_start-$die_width \
    -pin_names [port_names {pk_valid pk_data[*] pk_last pk_credit tile_credit}]
set_io_pin_constraint -region top:$west_end-$east_start \
    -pin_names [port_names {clk rst_n cfg_valid cfg_addr[*] cfg_data[*] slice_idle scan_en test_mode scan_in[*] scan_out[*]}]
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -corner_avoidance 2

source $::env(FLOW_DIR)/pin_reference.tcl
source $::env(FLOW_DIR)/save_stage.tcl
