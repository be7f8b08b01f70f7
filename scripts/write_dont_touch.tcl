read_db $::env(DATABASE)

set handle [open $::env(DONT_TOUCH) w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $handle [$inst getName]
    }
}
close $handle
