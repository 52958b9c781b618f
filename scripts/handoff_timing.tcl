source flow/common/kit.tcl
set model $::env(MODEL)
set level $::env(LEVEL)
set corner $::env(CORNER)

# block as a macro of its view, or flat with its parasitics
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
read_liberty -corner $corner $sram_lib($corner)
if {$model eq "macro"} {
  read_liberty -corner $corner $::env(VIEW)
  read_liberty -corner $corner -min $::env(EARLY_VIEW)
  read_verilog $::env(WRAPPER)
  link_design ${level}_macro
} else {
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $level
}

# clocks and constants of the view's mode; inner pins exist only flat
set channel [open $::env(SDC)]
set clocks 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*create_clock\s} $line]} {
    eval $line
    incr clocks
  } elseif {[regexp {^\s*create_generated_clock\s} $line]} {
    error "handoff timing: $::env(SDC) has a generated clock, which the macro cannot take: $line"
  } elseif {[regexp {^\s*set_case_analysis\s.*\[get_ports\s} $line] || ($model eq "flat" && [regexp {^\s*set_case_analysis\s} $line])} {
    eval $line
  }
}
close $channel
if {!$clocks} {
  error "handoff timing: no create_clock in $::env(SDC)"
}
set_propagated_clock [all_clocks]

# with DRIVE sdc, the SDC's port drivers, set ahead of the parasitics
if {$::env(DRIVE) eq "sdc"} {
  set channel [open $::env(SDC)]
  set drivers 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      eval $line
      incr drivers
    }
  }
  close $channel
  if {!$drivers} {
    error "handoff timing: no set_driving_cell in $::env(SDC)"
  }
} elseif {$::env(DRIVE) ne "ideal"} {
  error "handoff timing: DRIVE must be ideal or sdc"
}
set ::env(GRADE_ROLE) [dict get {slow slow typ typical fast fast} $corner]
source constraints/grade.tcl

# each SPEF scaled for the corner (kit.tcl), on the top or on every
# instance of its partition. A second read_spef -corner replaces the first,
# so the session's one corner is read without it.
if {$model eq "flat"} {
  foreach {spef module} $::env(SPEFS) {
    if {$module eq $level} {
      set paths {{}}
    } else {
      set paths [lmap instance [get_cells -quiet * -filter "ref_name == $module"] {list -path [get_full_name $instance]}]
      if {![llength $paths]} {
        error "handoff timing: $level holds no instance of $module"
      }
    }
    set scaled [corner_spef $spef $corner]
    foreach path $paths {
      read_spef {*}$path $scaled
    }
    file delete $scaled
  }
  report_parasitic_annotation
}

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set clock_of([get_full_name $source]) $clock
  }
}

# worst slack among the path ends that are checks or output delays, or none
proc worst {ends args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 100 -endpoint_path_count 1] {
    if {!(("check" in $ends && [$path_end is_check]) || ("output" in $ends && [$path_end is_output_delay]))} continue
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One arc at a time, from a port delay of zero to or from its clock: an
# input's setup and hold at its clock edge, an output's arrival from its
# launching edge against an output delay of zero. An input without a check
# arc must reach no check flat, from any clock.
set channel [open $::env(ARCS)]
set arcs [split [string trim [read $channel]] \n]
close $channel
foreach arc $arcs {
  lassign $arc pin related type rise_fall
  if {$type eq "none"} {
    if {$model eq "macro" || $::env(DRIVE) ne "ideal"} continue
    if {[info exists clock_of($pin)]} {
      puts "slack flat $pin none - check clock"
      continue
    }
    set port [get_ports $pin]
    foreach clock [all_clocks] {
      set_input_delay 0 -clock $clock -add_delay $port
    }
    set slack [worst check -from $port -path_delay min_max]
    foreach clock [all_clocks] {
      unset_input_delay -clock $clock $port
    }
    puts [format "slack flat %s none - check %s" $pin [expr {$slack eq "" ? "none" : [format %.6f $slack]}]]
    continue
  }
  if {![info exists clock_of($related)]} {
    error "handoff timing: $pin has a $type arc from $related, which carries no clock"
  }
  set clock $clock_of($related)
  set port [get_ports $pin]
  set slacks {}
  if {[regexp {^(setup|hold)_(ris|fall)ing$} $type - check edge]} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set_input_delay 0 -clock $clock $port
    lappend slacks $check [worst check -${rise_fall}_from $port -[string map {ris rise} $edge]_to $clock -path_delay $side]
    unset_input_delay -clock $clock $port
  } elseif {[regexp {^(ris|fall)ing_edge$} $type - edge]} {
    set_output_delay 0 -clock $clock $port
    foreach {check side} {setup max hold min} {
      lappend slacks $check [worst output -[string map {ris rise} $edge]_from $clock -${rise_fall}_to $port -path_delay $side]
    }
    unset_output_delay -clock $clock $port
  } else {
    error "handoff timing: no measure for a $type arc ($pin)"
  }
  foreach {check slack} $slacks {
    puts [format "slack %s %s %s %s %s %s" $model $pin $type $rise_fall $check \
      [expr {$slack eq "" ? "none" : [format %.6f $slack]}]]
  }
}
