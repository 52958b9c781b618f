source flow/rake_branch/setup.tcl
source flow/handoff/check_arcs.tcl

# The routed partition's timing views, which the top's flow and sign-off read
# (flow/rake_top/setup.tcl). One corner a session: with several loaded, every
# view would carry the slow corner's clock-to-output and hide hold misses at
# the top.
set corner $::env(CORNER)
set final_dir build/$design/final
read_db build/$design/final.odb
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
source $platform_dir/setRC.tcl

# Constraints without port drivers, loads and port delays, which the views'
# arcs would otherwise carry (flow/handoff/check_arcs.tcl).
set ::env(GRADE_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set ::clock_tree_built 1
read_view_constraints $sdc(func)
set_propagated_clock [all_clocks]
read_corner_spefs $final_dir/$design.spef $corner
report_clock_latency -digits 3

# The setup and hold arcs are measured again with the grade's derates of the
# corner, as in the hand-off views. The top reads one view a corner, so no
# early view is written.
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
derate_check_arcs $view_dir/${design}_$corner.lib ""
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
