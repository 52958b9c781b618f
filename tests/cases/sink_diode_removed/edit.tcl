# The gate that the partition output psum_q[4] of u_branch0 drives loses
# its diode, which the flow's guard (report_sink_diodes) must refuse.
read_db $::env(DATABASE)
set block [ord::get_db_block]
source flow/common/diodes.tcl

set target [[[$block findInst u_branch0] findITerm {psum_q[4]}] getNet]
set removed ""
foreach {net sink} [partition_output_sinks] {
  if {[$net getName] ne [$target getName]} continue
  set removed [diode_name sink_diode [[$sink getInst] getName]_[[$sink getMTerm] getName]]
  break
}
if {$removed eq "" || [$block findInst $removed] eq "NULL"} {
  puts "sink diode case: no diode beside a gate on [$target getName]"
  exit 1
}
odb::dbInst_destroy [$block findInst $removed]
puts "sink diode case: $removed removed"

write_db $::env(OUT)
