lassign $argv kind level name raw target
set sources [lrange $argv 5 end]

# corner, derates and clock arrivals of each session
set rows {}
foreach source $sources {
  set corner [lindex [split [file rootname [file tail $source]] _] end]
  set channel [open $source]
  foreach line [split [string trim [read $channel]] \n] {
    switch [lindex $line 0] {
      derates {
        dict set derates $corner [lrange $line 1 end]
      }
      clock {
        lassign $line - clock with without reference
        lappend rows [list $clock $corner $with $without $reference]
      }
      default {
        error "annotate: unreadable line in $source: $line"
      }
    }
  }
  close $channel
}
if {![llength $rows]} {
  error "annotate: no clock arrival in $sources"
}

set channel [open $raw]
set body [read $channel]
close $channel

set notes {}
if {$kind eq "sdc"} {
  lappend notes "$level, $name mode, constraints as the sign-off reads them"
  lappend notes ""
  lappend notes "Port delays count from the mean clock arrival at the registers, named by"
  lappend notes "-reference_pin. That arrival, from the clock port, in ns:"
  lappend notes ""
  lappend notes [format "  %-9s %-7s %-8s %-8s %s" clock corner derated plain "reference register"]
  foreach row [lsort -index 0 $rows] {
    lappend notes [format "  %-9s %-7s %-8s %-8s %s" {*}$row]
  }
  lappend notes ""
  lappend notes "derated: midway between the early and late arrival with the corner's"
  lappend notes "derates, which is what the budgets count from. plain: without derates, as"
  lappend notes "in the delay arcs of the Liberty views, which start at the clock port."
  lappend notes ""
  lappend notes "The set_timing_derate lines below are the slow corner's. By corner:"
  lappend notes [format "  %-7s %-10s %-10s %-9s %s" corner "cell late" "cell early" "net late" "net early"]
  dict for {corner values} $derates {
    lappend notes [format "  %-7s %-10s %-10s %-9s %s" $corner {*}$values]
  }
  set text "[join [lmap line $notes {string trimright "# $line"}] \n]\n\n$body"
} elseif {$kind in {lib early}} {
  set corner [dict keys $derates]
  lassign [dict get $derates $corner] cell_late cell_early net_late net_early
  lappend notes "$level at the $name corner, from the final database and its SPEF."
  if {$kind eq "early"} {
    lappend notes "Early view: each clock-to-output arc holds the earliest path to its output."
    lappend notes "Read it for early (min) analysis beside ${level}_$name.lib, which holds the latest."
  }
  lappend notes "Time this view with the grade's derates for the corner: cell late $cell_late,"
  lappend notes "cell early $cell_early, net late $net_late, net early $net_early. They act on"
  lappend notes "the delay arcs, which hold none. The setup and hold arcs hold them already, on"
  lappend notes "the block's own clock tree and input paths, and take no check derate. Their"
  lappend notes "values are tables over the transitions at the pin and at the clock pin."
  lappend notes "Arcs from a clock pin contain the propagated clock tree. Mean register arrival:"
  foreach row [lsort -index 0 $rows] {
    lassign $row clock - with without reference
    lappend notes "  $clock $without ns plain, $with ns derated (port budget reference, $reference)"
  }
  set text "/*\n[join [lmap line $notes {string cat "  " $line}] \n]\n*/\n$body"
} else {
  error "annotate: unknown view $kind"
}

set channel [open $target.part w]
puts -nonewline $channel $text
close $channel
file rename -force $target.part $target
