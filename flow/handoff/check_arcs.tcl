# write_timing_model sets derates aside, and a reader's derates never reach
# setup and hold arcs, although those arcs hold the block's own clock tree and
# input paths. Each arc therefore takes the difference between the derated and
# the plain requirement of its pin, measured with an input delay of zero from
# the arc's clock.

# Port drivers would be counted into every arc of the view. An output load
# set after the SPEF stays in the clock-to-output arcs once a timing update
# has seen it, although write_timing_model sets loads aside. Port delays
# would stand beside the measuring delays, and an input delay with a
# reference pin can be neither replaced nor unset safely in OpenSTA (the
# sign-off's SDC helper stops at the attempt). The constraints are therefore
# read without drivers, loads and port delays.
proc read_view_constraints {sdc} {
  set commands {set_driving_cell set_load set_input_delay set_output_delay}
  foreach command $commands {
    rename $command ${command}_kept
    proc $command {args} {}
  }
  read_sdc $sdc
  foreach command $commands {
    rename $command ""
    rename ${command}_kept $command
  }
}

# Setup and hold arcs of a view in the writer's layout, as {pin clock_port
# type rise_fall}. With deltas, a dict under the same keys, the values of
# those arcs are moved by their delta and the view's text is returned.
proc check_arc_lines {text {deltas {}}} {
  set arcs {}
  set lines {}
  set pin ""
  set related ""
  set type ""
  set constraint ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(pin|bus|pg_pin)\("([^"]+)"\)\s*\{} $line - group name]} {
      set pin [expr {$group eq "pin" ? $name : ""}]
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line - related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line - type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line - constraint]} {
      if {![regexp {^(setup|hold)_(rising|falling)$} $type]} {
        set constraint ""
      } elseif {$pin eq "" || $related eq ""} {
        error "handoff: a $type arc outside a pin or without related_pin"
      } else {
        lappend arcs [list $pin $related $type $constraint]
      }
    } elseif {$constraint ne "" && [regexp {^\s*values\(} $line]} {
      if {[dict size $deltas]} {
        set delta [dict get $deltas [list $pin $related $type $constraint]]
        set parts [split $line \"]
        for {set index 1} {$index < [llength $parts]} {incr index 2} {
          set numbers [lmap number [split [lindex $parts $index] ,] {format %.5f [expr {[string trim $number] + $delta}]}]
          lset parts $index [join $numbers ,]
        }
        set line [join $parts \"]
      }
      if {[string match {*);*} $line]} {
        set constraint ""
      }
    }
    lappend lines $line
  }
  if {[dict size $deltas]} {
    return [join $lines \n]
  }
  return $arcs
}

# worst slack of the checks that one arc stands for, or "" if no path
proc check_arc_slack {port clock type rise_fall} {
  regexp {^(setup|hold)_(ris|fall)ing$} $type - check edge
  set edge [string map {ris rise} $edge]
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach path_end [find_timing_paths -${rise_fall}_from $port -${edge}_to $clock -path_delay $side \
      -group_path_count 100 -endpoint_path_count 1] {
    if {![$path_end is_check]} continue
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc derate_check_arcs {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set arcs [check_arc_lines $text]

  # clock of each clock port
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set clock_of([get_full_name $source]) $clock
    }
  }

  # slacks with the derates, then without
  set derates [list $::grade_cell_late $::grade_cell_early $::grade_net_late $::grade_net_early]
  foreach state {derated plain} {
    if {$state eq "plain"} {
      unset_timing_derate
    }
    foreach arc $arcs {
      lassign $arc pin related type rise_fall
      if {![info exists clock_of($related)]} {
        error "handoff: $pin has a $type arc from $related, which carries no clock"
      }
      set port [get_ports $pin]
      set clock $clock_of($related)
      set_input_delay 0 -clock $clock $port
      set slack [check_arc_slack $port $clock $type $rise_fall]
      unset_input_delay -clock $clock $port
      if {$slack eq ""} {
        error "handoff: no path measured for the $type $rise_fall arc of $pin"
      }
      dict set slacks $state $arc $slack
    }
  }
  set_timing_derate -late -cell_delay [lindex $derates 0]
  set_timing_derate -early -cell_delay [lindex $derates 1]
  set_timing_derate -late -net_delay [lindex $derates 2]
  set_timing_derate -early -net_delay [lindex $derates 3]

  # A smaller derated slack is a larger requirement.
  set deltas {}
  foreach arc $arcs {
    set delta [expr {[dict get $slacks plain $arc] - [dict get $slacks derated $arc]}]
    dict set deltas $arc $delta
    puts [format "check arc %-24s %-14s %-4s plain %9.4f derated %9.4f added %7.4f ns" \
      [lindex $arc 0] [lindex $arc 2] [lindex $arc 3] [dict get $slacks plain $arc] [dict get $slacks derated $arc] $delta]
  }
  if {![llength $arcs]} {
    puts "check arc: none in $path"
    return
  }
  set channel [open $path w]
  puts -nonewline $channel [check_arc_lines $text $deltas]
  close $channel
}
