read_db $::env(DATABASE)
source $::env(EDIT)
write_verilog $::env(OUT)
