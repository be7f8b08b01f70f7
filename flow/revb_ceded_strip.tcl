read_db $::env(DATABASE)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ceiling [expr {round($::env(CEILING) * $micron)}]

# SHAPES
# Each kind of shape keeps a count of those that reach above the ceiling and the highest edge
# of any, so that an empty kind is seen in the report as well.
proc note {kind name top} {
    global ceiling found highest examples
    if {![dict exists $highest $kind] || $top > [dict get $highest $kind]} {
        dict set highest $kind $top
    }
    if {$top > $ceiling} {
        dict incr found $kind
        if {[llength [dict get $examples $kind]] < 5} {
            dict lappend examples $kind $name
        }
    }
}
set found {}
set highest {}
set examples {}
set kinds {die rows cells wires supply pins blockages obstructions fill sources}
foreach kind $kinds {
    dict set found $kind 0
    dict set examples $kind {}
}

note die outline [[$block getDieArea] yMax]
foreach row [$block getRows] {
    note rows [$row getName] [[$row getBBox] yMax]
}
foreach inst [$block getInsts] {
    note cells [$inst getName] [[$inst getBBox] yMax]
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        note wires [$net getName] [[$wire getBBox] yMax]
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            note supply [$net getName] [$box yMax]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            note pins [$bterm getName] [$box yMax]
        }
    }
}
foreach blockage [$block getBlockages] {
    note blockages blockage [[$blockage getBBox] yMax]
}
foreach obstruction [$block getObstructions] {
    note obstructions obstruction [[$obstruction getBBox] yMax]
}
foreach fill [$block getFills] {
    note fill fill [[$fill getRect] yMax]
}

# POWER SOURCES
# The sign-off configuration lists the bump feed points as ["LAYER", x, y].
set handle [open $::env(SOURCES)]
set text [read $handle]
close $handle
foreach {entry layer x y} [regexp -all -inline {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $text] {
    note sources "$layer $x $y" [expr {round($y * $micron)}]
}
if {![dict exists $highest sources]} {
    error "no power source found in $::env(SOURCES)"
}

# REPORT
set handle [open $::env(REPORT) w]
puts $handle [format "ceiling %.3f um" [expr {$ceiling / double($micron)}]]
puts $handle [format "%-14s %8s %14s  %s" kind above "highest (um)" examples]
set total 0
foreach kind $kinds {
    set top [expr {[dict exists $highest $kind] ? [format %.3f [expr {[dict get $highest $kind] / double($micron)}]] : "none"}]
    puts $handle [format "%-14s %8d %14s  %s" $kind [dict get $found $kind] $top [dict get $examples $kind]]
    incr total [dict get $found $kind]
}
puts $handle [expr {$total ? "FAIL: $total shapes reach into the ceded strip" : "PASS: no shape reaches into the ceded strip"}]
close $handle

if {$total} {
    error "$total shapes reach into the ceded strip (see $::env(REPORT))"
}
puts "no shape reaches into the ceded strip"
