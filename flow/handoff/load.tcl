source flow/$::env(LEVEL)/setup.tcl
set corner $::env(CORNER)

# the top is timed with the partition's hand-off views, the early view for
# early paths
set early_libs {}
if {$design eq "rake_top"} {
  set libs($corner) [list $cell_lib($corner) $::env(PARTITION_VIEWS)/rake_branch_$corner.lib]
  set early_libs [list $::env(PARTITION_VIEWS)/rake_branch_${corner}_early.lib]
}

read_db $::env(DATABASE)
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
foreach lib $early_libs {
  read_liberty -corner $corner -min $lib
}

# The wires are read before the constraints, so that the mean register
# arrival that places the port budgets is measured on the extracted tree.
read_corner_spefs $::env(SPEF) $corner
set ::env(GRADE_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set ::clock_tree_built 1
