# write_timing_model sets derates aside, and a reader's derates never reach
# setup and hold arcs, although those arcs hold the block's own clock tree and
# input paths. It writes each check as one value for ideal transitions at both
# pins, and each clock-to-output arc as the latest path to the output for an
# ideal clock transition, which a reader would also take as the earliest. The
# check arcs are therefore measured again with the corner's derates over the
# transitions at the pin and at the clock pin. Each clock-to-output arc takes,
# without derates, the shift that the clock transition gives, and an early
# view beside the view holds the same arcs for the earliest path (none where
# the early path is empty).

# Port drivers would be counted into every arc of the view. An output load
# set after the SPEF stays in the clock-to-output arcs once a timing update
# has seen it, although write_timing_model sets loads aside. Port delays
# would stand beside the measuring delays, and an input delay with a
# reference pin can be neither replaced nor unset safely in OpenSTA (the
# sign-off's SDC procedures stop at the attempt). The constraints are therefore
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

proc table_numbers {line} {
  if {![regexp {"([^"]*)"} $line - numbers]} {
    error "handoff: no numbers in $line"
  }
  return [lmap number [split $numbers ,] {string trim $number}]
}

# The setup and hold tables and the clock-to-output delay tables of a view,
# in the writer's layout. Without tables: a dict of {pin clock_port
# timing_type table} to {template index_1 values}, and of {template name} to
# its index_1. With tables: a dict under the same keys of {template
# index_lines rows} that replace those tables; the view's text is returned.
proc view_tables {text {tables {}}} {
  set found {}
  set lines {}
  set pin ""
  set depth 0
  foreach line [split $text \n] {
    if {$depth} {
      lappend group $line
      incr depth [expr {[string match "*\{*" $line] - [string match "*\}*" $line]}]
      if {$depth} continue
      lappend lines {*}[view_timing_group $pin $group found $tables]
      continue
    }
    if {[regexp {^\s*lu_table_template\((\w+)\)\s*\{} $line - template]} {
      set template_name $template
    } elseif {[info exists template_name] && [regexp {^\s*index_1\(} $line]} {
      dict set found [list template $template_name] [table_numbers $line]
      unset template_name
    } elseif {[regexp {^\s*(pin|bus|pg_pin)\("([^"]+)"\)\s*\{} $line - kind name]} {
      set pin [expr {$kind eq "pin" ? $name : ""}]
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    lappend lines $line
  }
  if {[dict size $tables]} {
    return [join $lines \n]
  }
  return $found
}

# one timing group, as it stands or written over
proc view_timing_group {pin group found_name tables} {
  upvar $found_name found
  set related ""
  set type ""
  foreach line $group {
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line - related
    regexp {^\s*timing_type\s*:\s*(\w+)} $line - type
  }
  set check [regexp {^(setup|hold)_(rising|falling)$} $type]
  set clocked [regexp {^(rising|falling)_edge$} $type]
  if {!$check && !$clocked} {
    return $group
  }
  if {$pin eq "" || $related eq ""} {
    error "handoff: a $type arc outside a pin or without related_pin"
  }
  set written {}
  set key ""
  foreach line $group {
    if {[regexp {^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{\s*$} $line - indent table template]
        && ($check ? [string match *_constraint $table] : [string match cell_* $table])} {
      if {$check && $template ne "scalar"} {
        error "handoff: the $type arc of $pin has a $template table, not one value"
      }
      set key [list $pin $related $type $table]
      if {![dict size $tables]} {
        dict set found $key [list $template {} {}]
      } else {
        set replacement [dict get $tables $key]
        set line "$indent$table\([lindex $replacement 0]\) \{"
      }
    } elseif {$key ne "" && [regexp {^(\s*)(index_1|index_2|values)\(} $line - indent part]} {
      if {![string match {*);} [string trim $line]]} {
        error "handoff: a line of a table of $pin ends without its values"
      }
      if {$part eq "index_2"} {
        error "handoff: the $type arc of $pin has a table of two dimensions"
      }
      if {![dict size $tables]} {
        set entry [dict get $found $key]
        lset entry [expr {$part eq "values" ? 2 : 1}] [table_numbers $line]
        dict set found $key $entry
      } elseif {$part eq "index_1"} {
        continue
      } else {
        lassign $replacement - indices rows
        set line ""
        foreach index $indices {
          append line "$indent$index\n"
        }
        set strings [lmap row $rows {string cat \" [join [lmap value $row {format %.5f $value}] ,] \"}]
        append line "${indent}values([join $strings {, }]);"
      }
    } elseif {[regexp {^\s*\}} $line]} {
      set key ""
    }
    lappend written $line
  }
  return $written
}

# A query's worst path end among the checks or the output delays: its slack
# for a check, its data arrival for an output.
proc view_measure {ends args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 100 -endpoint_path_count 1] {
    if {$ends eq "check"} {
      if {![$path_end is_check]} continue
      set value [get_property $path_end slack]
      set better [expr {$worst eq "" || $value < $worst}]
    } else {
      if {![$path_end is_output_delay]} continue
      set value [sta::time_sta_ui [$path_end data_arrival_time]]
      set better [expr {$worst eq "" || ([lindex $args end] eq "max" ? $value > $worst : $value < $worst)}]
    }
    if {$better} {
      set worst $value
    }
  }
  return $worst
}

# One table, from a port delay of zero on the arc's clock: the check's
# slack, or the output's latest or earliest arrival.
proc view_table_measure {key clock data_transition {side max}} {
  lassign $key pin related type table
  set port [get_ports $pin]
  set rise_fall [expr {[string match *rise* $table] ? "rise" : "fall"}]
  if {[regexp {^(setup|hold)_(ris|fall)ing$} $type - check edge]} {
    set edge [string map {ris rise} $edge]
    set_input_transition $data_transition $port
    set_input_delay 0 -clock $clock $port
    set value [view_measure check -${rise_fall}_from $port -${edge}_to $clock \
      -path_delay [expr {$check eq "setup" ? "max" : "min"}]]
    unset_input_delay -clock $clock $port
    set_input_transition 0 $port
  } else {
    regexp {^(ris|fall)ing_edge$} $type - edge
    set edge [string map {ris rise} $edge]
    set_output_delay 0 -clock $clock $port
    set value [view_measure output -${edge}_from $clock -${rise_fall}_to $port -path_delay $side]
    unset_output_delay -clock $clock $port
  }
  if {$value eq ""} {
    error "handoff: no path measured for the $table table of the $type arc of $pin"
  }
  return $value
}

proc derate_check_arcs {path early_path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set found [view_tables $text]
  set keys [lsearch -all -inline -not -index 0 -exact [dict keys $found] template]
  if {![llength $keys]} {
    error "handoff: no setup, hold or clock-to-output arc in $path"
  }

  # clock of each clock port
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set clock_of([get_full_name $source]) $clock
      lappend clock_ports [get_ports [get_full_name $source]]
    }
  }
  foreach key $keys {
    if {![info exists clock_of([lindex $key 1])]} {
      error "handoff: [lindex $key 0] has a [lindex $key 2] arc from [lindex $key 1], which carries no clock"
    }
  }

  # The view's arcs stand for the checks themselves, so exceptions from the
  # ports (the resets' bound) are set aside.
  unset_path_exceptions -from [all_inputs]

  # transitions up to the grade's limits
  set data_transitions [lmap share {0 0.125 0.25 0.5 0.75 1} {expr {$share * $::grade_data_transition}}]
  set clock_transitions [lmap share {0 0.25 0.5 1} {expr {$share * $::grade_clock_transition}}]
  set ideal [lindex $clock_transitions 0]

  # Without derates: the checks at ideal transitions, where the view's values
  # stand, and the outputs' latest and earliest arrival at every clock
  # transition. With derates: the checks at every pair of transitions.
  set derates [list $::grade_cell_late $::grade_cell_early $::grade_net_late $::grade_net_early]
  unset_timing_derate
  foreach clock_transition $clock_transitions {
    set_input_transition $clock_transition $clock_ports
    foreach key $keys {
      set clock $clock_of([lindex $key 1])
      if {[string match cell_* [lindex $key 3]]} {
        foreach side {max min} {
          dict set plain $key $side $clock_transition [view_table_measure $key $clock 0 $side]
        }
      } elseif {$clock_transition == $ideal} {
        dict set plain $key $clock_transition [view_table_measure $key $clock 0]
      }
    }
  }
  set_timing_derate -late -cell_delay [lindex $derates 0]
  set_timing_derate -early -cell_delay [lindex $derates 1]
  set_timing_derate -late -net_delay [lindex $derates 2]
  set_timing_derate -early -net_delay [lindex $derates 3]
  foreach clock_transition $clock_transitions {
    set_input_transition $clock_transition $clock_ports
    foreach key $keys {
      if {[string match *_constraint [lindex $key 3]]} {
        foreach data_transition $data_transitions {
          dict set derated $key $clock_transition $data_transition \
            [view_table_measure $key $clock_of([lindex $key 1]) $data_transition]
        }
      }
    }
  }
  set_input_transition 0 $clock_ports

  # A smaller slack is a larger requirement. An output moves with its arrival.
  set clock_index "index_1(\"[join [lmap value $clock_transitions {format %.5f $value}] {, }]\");"
  set data_index "index_2(\"[join [lmap value $data_transitions {format %.5f $value}] {, }]\");"
  set tables {}
  set templates {}
  foreach key $keys {
    lassign $key pin related type table
    lassign [dict get $found $key] template loads values
    if {[string match *_constraint $table]} {
      set base [dict get $plain $key $ideal]
      set rows {}
      foreach clock_transition $clock_transitions {
        lappend rows [lmap data_transition $data_transitions {
          expr {[lindex $values 0] + $base - [dict get $derated $key $clock_transition $data_transition]}
        }]
      }
      foreach side {max min} {
        dict set tables $side $key [list check_transitions [list $clock_index $data_index] $rows]
      }
      set all [concat {*}$rows]
      puts [format "check arc %-24s %-14s %-15s ideal %8.4f, derated %8.4f to %8.4f ns" $pin $type $table \
        [lindex $values 0] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
      continue
    }
    if {$loads ne [dict get $found [list template $template]]} {
      error "handoff: the $table table of $pin has other loads than its template $template"
    }
    dict set templates ${template}_clock $loads
    set load_index "index_2(\"[join $loads {, }]\");"
    set base [dict get $plain $key max $ideal]
    foreach side {max min} {
      set rows {}
      foreach clock_transition $clock_transitions {
        set shift [expr {[dict get $plain $key $side $clock_transition] - $base}]
        lappend rows [lmap value $values {expr {$value + $shift}}]
      }
      dict set tables $side $key [list ${template}_clock [list $clock_index $load_index] $rows]
    }
    set spread [expr {$base - [dict get $plain $key min $ideal]}]
    if {$spread > 0.0005} {
      puts [format "clock arc %-24s %-14s %-9s earliest path %8.4f ns before the latest" $pin $type $table $spread]
    }
  }

  # templates beside the writer's
  set definitions "  lu_table_template(check_transitions) {\n    variable_1 : related_pin_transition;\n"
  append definitions "    variable_2 : constrained_pin_transition;\n    $clock_index\n    $data_index\n  }\n"
  dict for {name loads} $templates {
    append definitions "  lu_table_template($name) {\n    variable_1 : input_net_transition;\n"
    append definitions "    variable_2 : total_output_net_capacitance;\n    $clock_index\n"
    append definitions "    index_2(\"[join $loads {, }]\");\n  }\n"
  }
  foreach side {max min} target [list $path $early_path] {
    if {$target eq ""} continue
    set written [view_tables $text [dict get $tables $side]]
    if {![regsub {\n(  cell \()} $written "\n$definitions\\1" written]} {
      error "handoff: no cell group in $path"
    }
    if {$side eq "min"} {
      regsub {^library \((\w+)\)} $written {library (\1_early)} written
    }
    set channel [open $target w]
    puts -nonewline $channel $written
    close $channel
  }
}
