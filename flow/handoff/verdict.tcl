package require json
lassign $argv level report final_dir

proc fail {message} {
  puts stderr "handoff: $message"
  exit 1
}

set channel [open $report]
set result [json::json2dict [read $channel]]
close $channel
foreach key {verdict checks inputs} {
  if {![dict exists $result $key]} {
    fail "$report has no $key"
  }
}

# The report must have judged the layouts that are handed off.
set judged 0
dict for {path hash} [dict get $result inputs] {
  if {![regexp {^build/(\w+)/(final\.(gds|odb))$} $path - owner name]} continue
  set local $final_dir/$owner/$name
  if {![file exists $local]} {
    fail "$local is missing, which $report judged"
  }
  if {[lindex [exec sha256sum $local] 0] ne $hash} {
    fail "$report judged another $path than $local; run the sign-off on this build"
  }
  incr judged
}
if {!$judged} {
  fail "$report names no final layout among its inputs"
}

set lines {}
set passed 0
set open {}
dict for {name check} [dict get $result checks] {
  set status [dict get $check status]
  set items [dict get $check items]
  set good [llength [lsearch -all -index 1 -exact [lmap item $items {list [dict get $item name] [dict get $item status]}] pass]]
  lappend lines [format "%-5s %-12s %d of %d items passed" [string toupper $status] $name $good [llength $items]]
  foreach note [dict get $check notes] {
    lappend lines "        note: $note"
  }
  switch $status {
    pass - n/a { incr passed }
    default { lappend open $name }
  }
}
set total [dict size [dict get $result checks]]
set summary "sign-off $level: [dict get $result verdict], $passed of $total checks passed or not applicable"
if {[llength $open]} {
  append summary ", not passed: [join $open {, }]"
}
puts $summary
puts [join $lines \n]
