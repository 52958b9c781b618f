# the partition abstract with the antenna statements of est_addr[3] taken
# out, which the view comparison must refuse
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel
if {![regexp {\n  PIN est_addr\[3\]\n.*?\n  END est_addr\[3\]\n} $text pin]} {
  error "edit: $source has no pin est_addr\[3\]"
}
set count [regsub -all -line {^\s*ANTENNA\w*[^\n]*;\n} $pin "" edited]
if {$count == 0} {
  error "edit: pin est_addr\[3\] of $source carries no antenna statement"
}
set start [string first $pin $text]
set text [string replace $text $start [expr {$start + [string length $pin] - 1}] $edited]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
