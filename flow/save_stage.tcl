# SAVE
write_db $::env(RESULTS)/$::env(STAGE).odb
write_def $::env(RESULTS)/$::env(STAGE).def
