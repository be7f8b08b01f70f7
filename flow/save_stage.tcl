# SAVE
write_db $::env(RESULTS)/$::env(STAGE).odb
write_def $::env(RESULTS)/$::env(STAGE).def

# DONT TOUCH
set handle [open $::env(RESULTS)/$::env(STAGE).dont_touch w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $handle [$inst getName]
    }
}
close $handle
