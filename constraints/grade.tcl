# end-of-life grade
set grade_ocv 0.05
set grade_aging 0.06
set grade_max_transition 0.9
set grade_max_clock_transition 0.45
set grade_max_fanout 8
set grade_trunk_from Metal4

# requirement overrides, for make grade-refuses
if {[info exists ::env(GRADE_OVERRIDE)]} {
    source $::env(GRADE_OVERRIDE)
}

# corner role
# A flow session holds its corners together and OpenSTA derates them alike, so
# without a role the aged set is applied, which also covers the fast corner.
if {[info exists ::SIGNOFF_ROLE]} {
    set grade_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(GRADE_ROLE)]} {
    set grade_role $::env(GRADE_ROLE)
} else {
    set grade_role slow
}
if {$grade_role ni {slow typical fast}} {
    error "grade: unknown corner role $grade_role"
}

# derates
set grade_aged [expr {$grade_role ne "fast"}]
set grade_cell_late [expr {(1 + $grade_ocv) * (1 + $grade_aging * $grade_aged)}]
set grade_cell_early [expr {1 - $grade_ocv}]
set grade_net_late [expr {1 + $grade_ocv}]
set grade_net_early [expr {1 - $grade_ocv}]

# kit files
if {[info exists ::env(FLOW_HOME)]} {
    set grade_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
} else {
    set grade_platform /opt/orfs/flow/platforms/ihp-sg13g2
}
if {[info exists ::env(GRADE_LIBS)]} {
    set grade_libs $::env(GRADE_LIBS)
} else {
    set grade_libs [glob $grade_platform/lib/sg13g2_stdcell_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib]
}
set grade_tech_lef $grade_platform/lef/sg13g2_tech.lef

# transition and fanout limits, tightened to the kit's
set grade_kit_transition {}
set grade_kit_fanout {}
foreach lib $grade_libs {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    foreach {- value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.eE+-]+)} $text] {
        lappend grade_kit_transition $value
    }
    foreach {- value} [regexp -all -inline {max_fanout\s*:\s*"?([0-9.eE+-]+)} $text] {
        lappend grade_kit_fanout $value
    }
}
if {![llength $grade_kit_transition] || ![llength $grade_kit_fanout]} {
    error "grade: no transition or fanout limit found in $grade_libs"
}
set grade_kit_transition [tcl::mathfunc::min {*}$grade_kit_transition]
set grade_kit_fanout [tcl::mathfunc::min {*}$grade_kit_fanout]
set grade_data_transition [expr {min($grade_max_transition, $grade_kit_transition)}]
set grade_clock_transition [expr {min($grade_max_clock_transition, $grade_kit_transition)}]
set grade_fanout [expr {min($grade_max_fanout, $grade_kit_fanout)}]

# trunk rule: double the default width and the least spacing, from Metal4 up
set channel [open $grade_tech_lef]
set grade_layers {}
set grade_layer ""
while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line - grade_layer]} {
        dict set grade_layers $grade_layer {}
    } elseif {[regexp {^END\s+(\S+)} $line - name] && $name eq $grade_layer} {
        set grade_layer ""
    } elseif {$grade_layer ne ""} {
        dict append grade_layers $grade_layer "$line\n"
    }
}
close $channel
set grade_trunk {}
set grade_counting 0
dict for {layer body} $grade_layers {
    if {![regexp {TYPE\s+ROUTING} $body]} continue
    if {$layer eq $grade_trunk_from} {
        set grade_counting 1
    }
    if {!$grade_counting} continue
    regexp {(?n)^\s*WIDTH\s+([0-9.]+)\s*;} $body - width
    if {![regexp {(?n)^\s*SPACING\s+([0-9.]+)\s*;} $body - spacing]} {
        regexp {SPACINGTABLE\s+PARALLELRUNLENGTH[^\n]*\n\s*WIDTH\s+\S+\s+([0-9.]+)} $body - spacing
    }
    dict set grade_trunk $layer [list [expr {2 * $width}] [expr {2 * $spacing}]]
}
if {![dict size $grade_trunk]} {
    error "grade: no routing layer from $grade_trunk_from up in $grade_tech_lef"
}

# report
puts [format "grade: role %s, cell delay late %.4f early %.4f, net delay late %.4f early %.4f" \
    $grade_role $grade_cell_late $grade_cell_early $grade_net_late $grade_net_early]
puts [format "grade: max transition data %.3f ns, clock %.3f ns (kit %.4f ns)" \
    $grade_data_transition $grade_clock_transition $grade_kit_transition]
puts [format "grade: max fanout %d (kit %d)" [expr {int($grade_fanout)}] [expr {int($grade_kit_fanout)}]]
dict for {layer rule} $grade_trunk {
    puts [format "grade: trunk on %s width %.3f um spacing %.3f um" $layer {*}$rule]
}

# apply where a design is loaded
if {[info commands set_timing_derate] ne "" && ![catch {current_design} grade_design] && $grade_design ne ""} {
    set_timing_derate -late -cell_delay $grade_cell_late
    set_timing_derate -early -cell_delay $grade_cell_early
    set_timing_derate -late -net_delay $grade_net_late
    set_timing_derate -early -net_delay $grade_net_early
    set_max_transition $grade_data_transition [current_design]
    set_max_transition -clock_path $grade_clock_transition [all_clocks]
    set_max_fanout $grade_fanout [current_design]
}
