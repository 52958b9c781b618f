source flow/rake_branch/setup.tcl
source flow/handoff/check_arcs.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_db build/$design/$stage.odb
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
source $platform_dir/setRC.tcl

# Constraints without port drivers, loads and port delays, which the views'
# arcs would otherwise carry (flow/handoff/check_arcs.tcl).
set ::env(GRADE_ROLE) [dict get {slow slow typ typical fast fast} $corner]
read_view_constraints $sdc(func)

# A placed partition has no clock tree yet, and its views would give the top
# the delay of one unbuffered net to every flop (about 60 ns). A tree is built
# in this session only, so that the views carry a plausible insertion delay.
if {$stage eq "placed"} {
  clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
report_clock_latency
file mkdir build/$design/abstract
write_timing_model -library_name ${design}_$corner build/$design/abstract/${design}_$corner.lib
# setup and hold arcs measured again with the grade's derates of the corner
derate_check_arcs build/$design/abstract/${design}_$corner.lib ""
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/$design/abstract/$design.lef
}
