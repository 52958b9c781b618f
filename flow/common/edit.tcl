read_db build/$::env(DESIGN)/placed.odb
source $::env(EDIT)
write_db $::env(OUT)
