source flow/handoff/load.tcl
source flow/handoff/check_arcs.tcl
read_view_constraints $sdc(func)
set_propagated_clock [all_clocks]

report_clock_latency -digits 3
write_timing_model -library_name ${design}_$corner $::env(LIB)
derate_check_arcs $::env(LIB) $::env(EARLY_LIB)

# write_timing_model gives the supply ports as signal inputs, which a reader
# would take for unconstrained pins, so they become pg_pin groups.
foreach view [list $::env(LIB) $::env(EARLY_LIB)] {
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);\n} $text nominal voltage]} {
    error "handoff: no nom_voltage in $view"
  }
  set maps ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [string map {POWER primary_power GROUND primary_ground} [$bterm getSigType]]
    if {$type ni {primary_power primary_ground}} continue
    set name [$bterm getName]
    append maps "  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0.0}]);\n"
    set group "    pg_pin(\"$name\") {\n      voltage_name : \"$name\";\n      pg_type : $type;\n    }\n"
    if {![regsub "    pin\\(\"$name\"\\) \\{\[^\}\]*\\}\n" $text $group text]} {
      error "handoff: no pin $name in $view"
    }
  }
  set text [string map [list $nominal "$nominal$maps"] $text]
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
}
