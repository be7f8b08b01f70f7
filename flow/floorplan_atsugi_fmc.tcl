source $::env(FLOW_DIR)/read_design.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row $::env(ROW_HEIGHT)
set site $::env(SITE_WIDTH)

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc instances_of {master_name} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}
    }]
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Slices and macros start on multiples of 0.432 um in x, where sites and M5 tracks meet, and
# 2.16 um in y, where rows and M4 tracks meet.
proc snap {value step} {
    expr {round($value / $step) * $step}
}

# OUTLINE
set margin $::env(CORE_MARGIN)
set core_width [expr {floor(($::env(DIE_WIDTH) - 2 * $margin) / $site) * $site}]
set core_height [expr {floor(($::env(DIE_HEIGHT) - 2 * $margin) / $row) * $row}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SLICES
# The four slices stand in one row on the south edge of the core, u_slice_0 in the west, with
# equal channels between them and equal gaps to the west and east edges.
set slices [instances_of fmc_slice]
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set channel $::env(SLICE_CHANNEL)
set row_width [expr {[llength $slices] * $slice_width + ([llength $slices] - 1) * $channel}]
set edge_gap [expr {($die_width - $row_width) / 2.0}]
if {$edge_gap < 0} {
    error "four slices of $slice_width um and their channels do not fit in $die_width um"
}
set slice_x {}
foreach inst $slices {
    set x [snap [expr {$edge_gap + [llength $slice_x] * ($slice_width + $channel)}] 0.432]
    place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend slice_x $x
}
set strip_bottom [expr {$margin + $slice_height}]
puts [format "top: die %.3f x %.3f um, slices %.3f x %.3f um, channels %.3f um, strip %.3f um" \
          $die_width $die_height $slice_width $slice_height \
          [expr {[lindex $slice_x 1] - [lindex $slice_x 0] - $slice_width}] [expr {$die_height - $strip_bottom}]]

# CHANNELS
# Channels and edge gaps beside the slices take no cells. The blockages stop short of the row
# ends, where the grid stage puts its end caps.
set cap_width [microns [[[ord::get_db] findMaster $::env(TAP_CELL)] getWidth]]
set inset [expr {$::env(MACRO_HALO) + $cap_width}]
set gaps [list [list [expr {$margin + $cap_width}] $margin [expr {[lindex $slice_x 0] - $inset}]]]
for {set index 0} {$index < [llength $slices] - 1} {incr index} {
    lappend gaps [list [expr {[lindex $slice_x $index] + $slice_width + $inset}] $margin \
                      [expr {[lindex $slice_x [expr {$index + 1}]] - $inset}]]
}
lappend gaps [list [expr {[lindex $slice_x end] + $slice_width + $inset}] $margin \
                  [expr {$margin + $core_width - $cap_width}]]
foreach gap $gaps {
    lassign $gap left bottom right
    create_blockage -region [list $left $bottom $right $strip_bottom]
}

# FIFO AND INDEX MACROS
# The macros stand in columns at the east end of the strip, pins west towards the merge, and
# leave a zone at the east edge for the AXI output registers. The index table takes the west
# column, nearest the register block, then the FIFO pairs of slices 0 to 3. The bank stands
# clear of the north pins of u_slice_3 below it.
set ceiling [expr {(1.0 - $::env(NORTH_RESERVE)) * $die_height}]
set columns [list [instances_of fakeram7_256x32]]
foreach fifo [instances_of fakeregfile_64x64] {
    regexp {g_drain\\?\[(\d+)} [$fifo getName] -> slice
    dict lappend fifo_columns $slice $fifo
}
dict for {slice fifos} $fifo_columns {
    lappend columns $fifos
}
set column_pitch [expr {8.36 + $::env(MACRO_COLUMN_GAP)}]
set x [expr {$margin + $core_width - $::env(AXI_ZONE) - [llength $columns] * $column_pitch + $::env(MACRO_COLUMN_GAP)}]
set macro_bottom [expr {ceil(($strip_bottom + $::env(SLICE_PIN_CLEARANCE)) / 2.16) * 2.16}]
foreach column $columns {
    set x [snap $x 0.432]
    set y $macro_bottom
    foreach inst $column {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        # A 28 um FIFO macro is no whole number of M4 tracks high, so the next one in the column
        # starts on the next multiple of 2.16 um to keep its pins on tracks.
        set y [expr {ceil(($y + [microns [[$inst getMaster] getHeight]]) / 2.16 - 1e-6) * 2.16}]
        if {$y > $ceiling} {
            error "[$inst getName] reaches above the ceiling at $ceiling um"
        }
    }
    set x [expr {$x + $column_pitch}]
}

# PINS
# West and east pins stay within the strip and below the ceiling, so that revision B can cut
# the north of the outline without moving them. Register and test pins leave through the
# channel between u_slice_1 and u_slice_2.
proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}
set pin_bottom [expr {$strip_bottom + 1.0}]
set pin_top [expr {$ceiling - 1.0}]
set_io_pin_constraint -region left:$pin_bottom-$pin_top \
    -pin_names [port_names {act_valid act_ready act_data[*] act_last}]
set_io_pin_constraint -region right:$pin_bottom-$pin_top -pin_names [port_names {m_axi_*}]

set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -region top:[expr {$middle - 5}]-[expr {$middle + 5}] -pin_names [port_names {clk rst_n}]
set_io_pin_constraint -region top:[expr {$middle + 5}]-[expr {$die_width - $::env(AXI_ZONE)}] \
    -pin_names [port_names {seq_*}]

set channel_left [expr {[lindex $slice_x 1] + $slice_width + 0.5}]
set channel_right [expr {[lindex $slice_x 2] - 0.5}]
set_io_pin_constraint -region bottom:$channel_left-$channel_right \
    -pin_names [port_names {reg_* scan_en test_mode scan_in[*] scan_out[*]}]
# The M7 straps of the grid run to the north and south edges, so no pin goes under one.
set clearance [expr {$::env(M7_STRAP_WIDTH) / 2.0 + 0.2}]
set excluded {}
for {set x [expr {$margin + $::env(M7_STRAP_OFFSET)}]} {$x < $die_width} {set x [expr {$x + $::env(M7_STRAP_PITCH) / 2.0}]} {
    foreach edge {top bottom} {
        lappend excluded -exclude $edge:[expr {$x - $clearance}]-[expr {$x + $clearance}]
    }
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 {*}$excluded

source $::env(FLOW_DIR)/pin_reference.tcl
source $::env(FLOW_DIR)/save_stage.tcl
