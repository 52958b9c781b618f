source flow/handoff/load.tcl
set mode $::env(MODE)
read_sdc $sdc($mode)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC)

# mean register arrival, with the grade's derates and without them
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
  set words [at_mean_arrival $clock]
  if {[llength $words] < 4} {
    error "handoff: $clock reaches no register through a propagated tree"
  }
  set reference($clock) [get_full_name [lindex $words 3]]
  set derated($clock) [mean_clock_arrival $clock]
}
unset_timing_derate

set channel [open $::env(LATENCY) w]
set derates [list $grade_cell_late $grade_cell_early $grade_net_late $grade_net_early]
puts $channel [list derates {*}[lmap value $derates {format %.4f $value}]]
foreach clock $clocks {
  set plain [mean_clock_arrival $clock]
  puts $channel [list clock $clock [format %.3f $derated($clock)] [format %.3f $plain] $reference($clock)]
}
close $channel
report_clock_latency -digits 3
