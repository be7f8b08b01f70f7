# PINS OF ANOTHER LAYOUT
# A level that must drop into the place of another one takes every pin's layer, place and shape
# from that layout's DEF, and fails on a pin that either side lacks.
proc copy_pins {def} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set handle [open $def]
    set text [read $handle]
    close $handle
    set pins [lindex [regexp -inline {\nPINS \d+ ;(.*?)\nEND PINS} $text] 1]
    set copied 0
    foreach entry [regexp -all -inline {\n\s*- \S+ [^;]*;} $pins] {
        if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
                $entry -> name layer x1 y1 x2 y2 x y]} {
            error "copy_pins: $def: pin entry not understood: [string trim $entry]"
        }
        set name [string map {\\ {}} $name]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "copy_pins: $def has pin $name, which this design lacks"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus PLACED
        incr copied
    }
    if {$copied != [llength [$block getBTerms]]} {
        error "copy_pins: $def places $copied pins, this design has [llength [$block getBTerms]]"
    }
    puts "pins: $copied pins placed as in $def"
}

if {[info exists ::env(PIN_REFERENCE_DEF)] && $::env(PIN_REFERENCE_DEF) ne ""} {
    copy_pins $::env(PIN_REFERENCE_DEF)
}
