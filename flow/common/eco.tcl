# ECO on the routed database: data pins near the slew or capacitance limit
# after extraction, setup or hold slack under the margin, and antenna misses
# that the router's rounds left. A level with none is written through
# unchanged.
source flow/$::env(DESIGN)/setup.tcl
set stage_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$design"}]
# The ECO runs in passes: the first reads the routed database, and a later
# pass reads the one before it (ECO_INPUT, ECO_OUTPUT), since nets that a
# pass routes again come out longer than their estimates.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "routed"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
read_db $stage_dir/$eco_input.odb
set block [ord::get_db_block]
# Both sessions of a pass rename the scan port buffers alike, so that this
# session finds every net of the extraction that it reads back.
source flow/common/names.tcl
rename_scan_port_buffers $block
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
set_dont_use $dont_use
define_process_corner -ext_model_index 0 nominal

set ::clock_tree_built 1
read_sdc $sdc(func)
set_false_path -from [get_ports {scan_en test_mode}]
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# Each corner reads the extraction scaled as sign-off scales it (kit.tcl,
# corner_spef), so pins are counted against 95% of the limits, a margin for
# the nets that the pass routes again.
source constraints/grade.tcl
set eco_share 0.95
# The extraction runs in a session of its own (ECO_STEP=extract), since
# the extractor reorders the wires that it reads and the router then finds
# diagonal segments (DRT-1010) in them. This session reads its SPEF, each
# corner with its capacitance scaled as in sign-off, as in the finish stage.
file mkdir $stage_dir/reports
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $stage_dir/reports/${eco_output}_input.spef
  exit
}
read_corner_spefs $stage_dir/reports/${eco_output}_input.spef $corners
source flow/common/trunk.tcl
hold_trunks [level_trunk_nets]
set_max_transition [expr {$eco_share * $grade_data_transition}] [current_design]
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators
# pins over the share that ends the passes (below)
set done_share 0.98
set_max_transition [expr {$done_share * $grade_data_transition}] [current_design]
set slew_over [sta::max_slew_violation_count]
set_max_transition $grade_data_transition [current_design]
set antenna_nets [check_antennas]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set slack_margin 0.02
utl::info FLW 80 [format "ECO input: %d pins over %d%% of the slew limit, %d over the capacitance limit, %d antenna nets, setup %.3f ns, hold %.3f ns (extraction scaled per corner)" \
  $slew_pins [expr {round(100 * $eco_share)}] $cap_pins $antenna_nets $setup_slack $hold_slack]

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# Incremental global routing can take up the detailed wire of a trunk net
# whose cells and pins are unchanged, and the detailed router would then
# route it as any other net, below the trunk layers. Each trunk net's
# routed paths are kept before it and written back to a net that lost its
# wire although the pass did not route it again (FLW-0100).
proc keep_trunk_paths {nets} {
  set def build/trunk_keep_[pid].def
  write_def $def
  set channel [open $def]
  set text [read $channel]
  close $channel
  file delete $def
  set kept {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    dict set kept $net [def_net_paths $text $net]
  }
  return $kept
}

proc restore_trunk_paths {kept changed} {
  set count 0
  dict for {net paths} $kept {
    if {[$net getWire] ne "NULL" || [dict exists $changed [$net getName]]} continue
    encode_net_paths $net $paths
    utl::warn FLW 100 "trunk net [$net getName] lost its wire in incremental global routing; its kept paths are written back"
    incr count
  }
  return $count
}

# An SRAM output drives its net through the macro's own fixed driver, which
# repair does not buffer: one read net of 240 um came to 67.9 fF at
# sign-off's slow extraction against the pin's 64 fF. Each SRAM output net
# over the same share of its limit gets a buffer beside the SRAM.
set channel [open $sram_lib(slow)]
set sram_view [read $channel]
close $channel
if {![regexp {direction\s*:\s*output\s*;[^\}]*?max_capacitance\s*:\s*([0-9.]+)} $sram_view - sram_output_limit]} {
  utl::error FLW 85 "no output capacitance limit in $sram_lib(slow)"
}
set sram_nets {}
set sram_over 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    utl::redirectStringBegin
    report_net -digits 5 [get_full_name [sta::find_net [$net getName]]]
    set text [utl::redirectStringEnd]
    if {![regexp {Total capacitance: \S+-(\S+)} $text - load]} {
      utl::error FLW 86 "no capacitance for net [$net getName]"
    }
    if {$load > $eco_share * $sram_output_limit} {
      lappend sram_nets $net
    }
    if {$load > $done_share * $sram_output_limit} {
      incr sram_over
    }
  }
}
utl::info FLW 87 [format "%d SRAM output nets over %d%% of %.3f pF" [llength $sram_nets] [expr {round(100 * $eco_share)}] $sram_output_limit]

# A pass whose input meets every limit with a small margin changes
# nothing, so that the passes end on a database that a pass has judged:
# every pin within 98% of the slew limit and within its capacitance limit,
# setup and hold at least 0.01 ns, no antenna net, no SRAM output net over
# 98% of its limit. Repair, once it runs, aims at the wider margins above.
# Repairing every pin over 95% each pass kept six passes from settling on a
# copy of one build's top: each pass's port diodes and antenna diodes put
# a few port nets back over 95% (runs/release_1_2.rst).
set done_margin 0.01
set done [expr {!$slew_over && !$cap_pins && !$antenna_nets && !$sram_over \
  && $setup_slack >= $done_margin && $hold_slack >= $done_margin}]
set timing_repair [expr {$setup_slack < $slack_margin || $hold_slack < $slack_margin}]
set repair [expr {!$done && ($slew_pins || $cap_pins || $timing_repair || [llength $sram_nets])}]
if {$done} {
  utl::info FLW 59 [format "ECO input within %d%% of the slew limit and every other limit, with %.2f ns of slack: no change" \
    [expr {round(100 * $done_share)}] $done_margin]
}
if {$repair} {
  # The slew margin covers the same 15%, and routes that run longer than
  # their guides.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
  # The global routes give the parasitics of every net that repair changes,
  # and the extraction those of every other net. Without the first, changed
  # nets were estimated without wires (EST-0027) and one scan-enable net
  # came out of the ECO at 1.31 ns.
  # remove_fillers also takes the held fill of the diode rows, and the
  # legalization below then put a repair buffer there, far from its loads,
  # so the rows are filled and held again first.
  remove_fillers
  source flow/common/diodes.tcl
  open_diode_rows
  set trunk_paths [keep_trunk_paths [level_trunk_nets]]
  global_route -start_incremental
  set index 0
  foreach net $sram_nets {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -buffer_name sram_output$index -net_name sram_output_net$index
    incr index
  }

  # Nets that the SRAM output buffers add have no global routes until the
  # incremental routing ends, so their parasitics come from placement. A
  # later pass does the same: the antenna rounds of the pass before it leave
  # global routes that miss their diodes (RSZ-0074).
  if {[llength $sram_nets] || $eco_input ne "routed"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
  read_corner_spefs $stage_dir/reports/${eco_output}_input.spef $corners
  repair_design -slew_margin 25 -cap_margin 20
  if {$timing_repair} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.04
  }
  restore_port_diodes
  # new buffers over a partition move to the nearest row; new gates on
  # partition output nets get their diodes there
  detailed_placement -max_displacement {1200 1200}
  if {[partition_sink_diodes]} {
    detailed_placement -max_displacement {1200 1200}
  }
  report_sink_diodes

  # Nets of new, resized or moved cells, and nets whose pins changed (a
  # buffer inserted on them), are routed again.
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::info FLW 81 "[dict size $changed] nets routed again"
  global_route -end_incremental
  restore_trunk_paths $trunk_paths $changed
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  if {[dict size $changed]} {
    set held [hold_trunk_wires [level_trunk_nets]]
    detailed_route -output_drc $stage_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
}

# A round of diodes can send another net a longer way, so rounds go on until
# the check is clean, five at most. A net that is still over after a round
# gets a larger margin in the next: with 30% throughout, one top net stayed
# over through three rounds.
for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
  utl::info FLW 82 "ECO antenna round $round"
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin [expr {20 + 10 * $round}]
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  if {![info exists held]} {
    set held [hold_trunk_wires [level_trunk_nets]]
  }
  detailed_route -output_drc $stage_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
# The trunk nets stay held from the first detailed routing of the session
# to its last, since the router keeps its first model of them.
if {[info exists held]} {
  free_trunk_wires [level_trunk_nets] $held
}
# what this pass changed, for the make rule that decides on another pass
set channel [open $stage_dir/reports/$eco_output.changes w]
puts $channel "$repair [expr {$round - 1}]"
close $channel
if {[check_antennas -verbose]} {
  utl::warn FLW 83 "antenna violations remain after the ECO"
}
widen_trunk_tapers [level_trunk_nets] $stage_dir/reports/trunk_taper.def

# Repair that takes a buffer out leaves its net without pins, and the SPEF
# writer then gives it an empty connection list that no reader accepts.
set empty 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
    incr empty
  }
}
utl::info FLW 84 "$empty nets without pins removed"
write_db $stage_dir/$eco_output.odb
