source flow/common/kit.tcl
source flow/handoff/check_arcs.tcl
set case tests/cases/handoff_check_arcs
set corner $::env(CORNER)
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
read_verilog $case/flop_case.v
link_design flop_case
read_corner_spefs $case/flop_case.spef $corner
set ::env(GRADE_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set ::clock_tree_built 1

# plain: write_timing_model alone, with the constraints read without drivers,
# and the same view for early paths
switch $::env(CHECK_ARCS) {
  derated {
    read_view_constraints $case/flop_case.sdc
  }
  plain {
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {}
    read_sdc $case/flop_case.sdc
    rename set_driving_cell ""
    rename set_driving_cell_kept set_driving_cell
  }
  default {
    error "CHECK_ARCS must be derated or plain"
  }
}
set_propagated_clock [all_clocks]

write_timing_model -library_name flop_case_$corner $::env(LIB)
if {$::env(CHECK_ARCS) eq "derated"} {
  derate_check_arcs $::env(LIB) $::env(EARLY_LIB)
} else {
  file copy -force $::env(LIB) $::env(EARLY_LIB)
}
