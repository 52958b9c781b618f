lassign $argv out final_dir levels corners modes
source flow/common/kit.tcl

proc lines_of {path} {
  set channel [open $path]
  set text [string trimright [read $channel]]
  close $channel
  return [split $text \n]
}

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

# commit
set commit [exec git rev-parse HEAD]
if {[exec git status --porcelain] ne ""} {
  append commit " modified"
}
puts "Goulburn-RAKE hand-off views"
puts ""
puts "commit $commit"
puts "final data from $final_dir"
puts "written [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -timezone :UTC] UTC"
puts ""

# files
set rows {}
foreach level $levels {
  lappend rows [list $level/$level.gds $level layout -]
  lappend rows [list $level/$level.lef $level abstract -]
  lappend rows [list $level/$level.v $level netlist -]
  lappend rows [list $level/${level}_power.v $level "netlist with supplies" -]
  lappend rows [list $level/$level.spef $level parasitics [join $corners ", "]]
  foreach corner $corners {
    lappend rows [list $level/${level}_$corner.lib $level Liberty $corner]
    lappend rows [list $level/${level}_${corner}_early.lib $level "Liberty, early" $corner]
  }
  foreach mode $modes {
    lappend rows [list $level/${level}_$mode.sdc $level constraints $mode]
  }
  lappend rows [list signoff/$level.report.json $level "sign-off report" -]
  lappend rows [list signoff/$level.txt $level "sign-off verdicts" -]
}
lappend rows [list own_checks/own_checks.log both "own checks, output" -]
lappend rows [list own_checks/verdicts.txt both "own checks, verdicts" -]
lappend rows [list views_check.txt both "view comparison" -]

set format "%-34s %-12s %-22s %-16s %s"
puts [format $format file level view "corner or mode" sha256]
foreach row $rows {
  set path $out/[lindex $row 0]
  if {![file exists $path]} {
    error "manifest: $path is missing"
  }
  puts [format $format {*}$row [sha256 $path]]
}
puts ""

# clock arrival
puts "Clock arrival at the port budget reference, in ns from the clock port"
puts ""
set format "  %-12s %-6s %-9s %-6s %-8s %-7s %s"
puts [format $format level mode clock corner derated plain "reference register"]
foreach level $levels {
  foreach mode $modes {
    foreach corner $corners {
      foreach line [lines_of $out/work/$level/${mode}_$corner.latency] {
        if {[lindex $line 0] eq "clock"} {
          lassign $line - clock derated plain reference
          puts [format $format $level $mode $clock $corner $derated $plain $reference]
        } elseif {$mode eq "func"} {
          set derates($corner) [lrange $line 1 end]
        }
      }
    }
  }
}
puts ""
puts "  The port budgets in the SDC count from the mean clock arrival at the"
puts "  registers of the level (SRAMs and partitions left out), named by"
puts "  -reference_pin. \"derated\" is that arrival midway between early and late"
puts "  with the corner's derates, as the sign-off measures it; \"plain\" is the same"
puts "  arrival without derates. No clock latency is set by hand: the Liberty views"
puts "  are written with the clock propagated through the routed tree and its SPEF,"
puts "  so each arc from a clock pin contains the insertion delay of its own path,"
puts "  and min_clock_tree_path and max_clock_tree_path give the earliest and latest"
puts "  sink. The SDC headers repeat these figures for their mode."
puts ""

# notes on the views
puts "Timing views"
puts ""
puts "  Liberty: write_timing_model, one OpenROAD session a corner, func mode"
puts "  constraints without port drivers, loads and delays. The tool sets derates"
puts "  aside while it writes. Each setup and hold arc is then measured again with"
puts "  the corner's derates, over the transitions at its pin and at the clock pin"
puts "  (flow/handoff/check_arcs.tcl), so those arcs hold the derates. The delay"
puts "  arcs keep the corner's library delays, with the shift that the clock pin's"
puts "  transition gives, and the modem top applies the grade's derates to them as"
puts "  the sign-off of rake_top does. Each clock-to-output arc holds the latest"
puts "  path to its output, and the early view of the corner holds the earliest,"
puts "  for early (min) analysis; its other arcs are the view's:"
puts ""
set format "  %-7s %-10s %-11s %-9s %s"
puts [format $format corner "cell late" "cell early" "net late" "net early"]
foreach corner $corners {
  puts [format $format $corner {*}$derates($corner)]
}
puts ""
puts "  The supply ports, which write_timing_model gives as signal inputs, are"
puts "  pg_pin groups with a voltage_map at the corner's nominal voltage."
puts ""
puts "  SPEF: one file a level serves every corner, because the kit's extraction"
puts "  rules (IHP_rcx_patterns.rules) hold one nominal model. It is nominal; the"
puts "  views and latencies here read it with its capacitance scaled by"
puts "  [join [lmap corner $corners {format "%s at %s" $::spef_cap_scale($corner) $corner}] {, }]"
puts "  (its C_UNIT), as the sign-off does."
puts ""
puts "  SDC: write_sdc of the mode's constraints in the slow corner's session, with"
puts "  drivers and loads. Its set_timing_derate lines are the slow corner's."
puts ""
puts "  LEF: write_abstract_lef -bloat_occupied_layers on the final database, pins"
puts "  with their layers, and obstructions. Antenna statements, as the writer gives"
puts "  them:"
foreach level $levels {
  set antenna [llength [lsearch -all -regexp [lines_of $out/$level/$level.lef] {^\s*ANTENNA}]]
  puts "    $level $antenna"
}
puts ""
puts "  rake_top's Liberty and SDC were written with the rake_branch Liberty views"
puts "  of this hand-off in place of its partitions."
puts ""

# verdicts
puts "Sign-off"
puts ""
foreach level $levels {
  puts "  [lindex [lines_of $out/signoff/$level.txt] 0]"
}
puts ""
puts "Own checks"
puts ""
foreach line [lines_of $out/own_checks/verdicts.txt] {
  puts "  $line"
}
puts ""
puts "View comparison"
puts ""
foreach line [lines_of $out/views_check.txt] {
  puts "  $line"
}
