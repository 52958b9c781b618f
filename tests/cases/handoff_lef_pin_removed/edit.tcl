# the partition abstract without its sts_saturated pin, which the view
# comparison must refuse
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel
if {![regsub {\n  PIN sts_saturated\n.*?\n  END sts_saturated\n} $text "\n" text]} {
  error "edit: $source has no pin sts_saturated"
}
set channel [open $target w]
puts -nonewline $channel $text
close $channel
