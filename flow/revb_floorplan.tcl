# DATABASE
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(REVISION_A)/8_final.odb
set ::clock_tree_built 0
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# FILL, TAPS AND WIRES
remove_fillers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearGuides
}
foreach supply {VDD VSS} {
    foreach pin [[$block findBTerm $supply] getBPins] {
        odb::dbBPin_destroy $pin
    }
}

# CLOCK TREE
# The tree goes, with the memory clock taps and the delay buffers at the root of reg_clk, and the
# clock stage builds it anew. Buffers are traced from each clock port through buffers and clock
# gates. Every other buffer stays where it is, with the repair and hold buffers of revision A.
proc output_of {inst} {
    lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0
}

proc clock_buffers {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$pin getMTerm] getName]
        if {[string match BUF* $master]} {
            lappend found $inst
        } elseif {![string match ICG* $master] || $pin_name ne "CLK"} {
            continue
        }
        set output [output_of $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend found {*}[clock_buffers [$output getNet]]
        }
    }
    return $found
}

set clock_buffers {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        lappend clock_buffers {*}[clock_buffers $net]
    }
}
if {![llength $clock_buffers]} {
    error "no buffer found on the clock nets of revision A"
}
foreach inst $clock_buffers {
    set input [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    set input_net [$input getNet]
    set output_net [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    foreach pin [$output_net getITerms] {
        $pin connect $input_net
    }
    foreach port [$output_net getBTerms] {
        $port connect $input_net
    }
    odb::dbNet_destroy $output_net
}

# FROZEN LOGIC
# Every cell but the buffers and delay cells keeps its master and connections, so that repair
# can only add, size and remove those. Logic is neither rebuilt nor swapped, and no port is left
# without a buffer.
freeze_logic
set frozen 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(BUF|HB)} [$master getName]]} {
        continue
    }
    $inst setDoNotTouch 1
    incr frozen
}

# OUTLINE
# The die loses the north strip. The core keeps its width and its margin to the south edge and
# ends on the last whole row below the new north margin.
set die [$block getDieArea]
set core [$block getCoreArea]
set old_top [$die yMax]
set cut [expr {round([$die dy] * $::env(NORTH_RESERVE))}]
set die_top [expr {$old_top - $cut}]
set row [expr {round($::env(ROW_HEIGHT) * $micron)}]
set margin [expr {round($::env(CORE_MARGIN) * $micron)}]
set rows [expr {($die_top - $margin - [$core yMin]) / $row}]
set core_top [expr {[$core yMin] + $rows * $row}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns $die_top]] \
    -core_area [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns $core_top]]

foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# NORTH PINS
# A pin on the north edge moves down by the strip's height, with its layer, x and width, so
# that the order along the edge stays as it was.
set moved 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        if {[[$pin getBBox] yMax] != $old_top} {
            continue
        }
        set status [$pin getPlacementStatus]
        set shapes [lmap box [$pin getBoxes] {
            list [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $cut}] [$box xMax] [expr {[$box yMax] - $cut}]
        }]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus $status
        incr moved
    }
}

# CELLS
# Every cell keeps revision A's place. Those that reach above the new core go to its top row,
# and the legalizer takes them to the nearest free sites. The rows are cut around the macros
# first, as the grid stage cuts them, so that no cell is left in a halo.
cut_rows -endcap_master $::env(TAP_CELL) -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
set lowered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set top_row [expr {$core_top - [[$inst getMaster] getHeight]}]
    if {$y > $top_row} {
        $inst setLocation $x $top_row
        incr lowered
    }
}
detailed_placement

# MACROS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > $core_top} {
        error "[$inst getName] reaches above the core of revision B"
    }
}

puts [format "revision B: die %.3f x %.3f um, %.3f um ceded, core top %.3f um (%d rows)" \
          [microns [$die dx]] [microns $die_top] [microns $cut] [microns $core_top] $rows]
puts "revision B: [llength $clock_buffers] clock buffers removed, $frozen cells frozen,\
      $lowered cells lowered into the core, $moved north pins moved"

source $::env(FLOW_DIR)/save_stage.tcl
