read_db $::env(STAGE).odb
write_def $::env(STAGE).def
