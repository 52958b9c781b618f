proc fail {message} {
    puts "flat timing FAIL ($::env(MODE), $::env(CORNER)): $message"
    exit 1
}
source scripts/flat_read.tcl

# worst paths and slack
set report build/own_checks/flat_timing/$mode.$corner.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -digits 3 -format full_clock_expanded > $report
report_checks -path_delay min -digits 3 -format full_clock_expanded >> $report
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    fail "no constrained path"
}
set setup [expr {$setup * 1e9}]
set hold [expr {$hold * 1e9}]

set data [expr {$stage eq "final" ? "final netlists with SPEF, propagated clocks" : "placed netlists without parasitics, ideal clocks"}]
set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
puts [format "flat timing %s (%s, %s): setup %.3f ns, hold %.3f ns on the %s" $verdict $mode $corner $setup $hold $data]
exit [expr {$verdict eq "FAIL"}]
