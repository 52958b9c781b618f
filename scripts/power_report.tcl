proc fail {message} {
    puts "power FAIL ($::env(RUN)): $message"
    exit 1
}
set ::env(MODE) func
source scripts/flat_read.tcl

if {![file exists $::env(SAIF)]} {
    fail "no activity file $::env(SAIF)"
}
read_saif -scope power_tb/bench/dut $::env(SAIF)
report_activity_annotation -report_unannotated > $::env(REPORT).annotation
set channel [open $::env(REPORT).annotation]
set annotation [read $channel]
close $channel
if {![regexp -line {^saif\s+(\d+)} $annotation - annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation - unannotated]} {
    fail "no annotation summary"
}
report_power -digits 6 > $::env(REPORT)
set channel [open $::env(REPORT)]
set text [read $channel]
close $channel
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text - internal switching leakage total]} {
        fail "no $group row in the power report"
    }
    set power($group) $total
}
puts [format "POWER %s %s total %.6g macro %.6g pad %.6g W, %.1f%% of pins annotated" $::env(RUN) $::env(CORNER) $power(Total) $power(Macro) \
    $power(Pad) [expr {100.0 * $annotated / ($annotated + $unannotated)}]]
