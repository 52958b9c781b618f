# Two partition ports lose their protection: smp_first its diode, and
# smp_valid the routed wire of its net.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set diode [$block findInst port_diode_smp_first]
if {$diode eq "NULL"} {
    puts "diode joins case: no port_diode_smp_first"
    exit 1
}
odb::dbInst_destroy $diode

set net [[$block findBTerm smp_valid] getNet]
if {[$net getWire] eq "NULL"} {
    puts "diode joins case: smp_valid has no wire to destroy"
    exit 1
}
odb::dbWire_destroy [$net getWire]

write_db $::env(OUT)
