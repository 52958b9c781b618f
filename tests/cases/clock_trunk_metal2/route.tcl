# The partition's trunk is drawn by hand on its own rule, with one 30 um run on
# Metal2 in its middle, which the trunk check must refuse.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
create_ndr -name trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
set net [$block findNet clk_core]
assign_ndr -ndr trunk -net clk_core
set rule [[$block findNonDefaultRule trunk] getLayerRule [$tech findLayer Metal4]]

set port [[$net getBTerms] getBBox]
set gate [[lindex [lmap inst [$block getInsts] {expr {[string match u_branch_gate* [$inst getName]] ? $inst : [continue]}}] 0] getBBox]
set x0 [expr {([$port xMin] + [$port xMax]) / 2}]
set x1 [expr {([$gate xMin] + [$gate xMax]) / 2}]
set y [expr {([$gate yMin] + [$gate yMax]) / 2}]

set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal4] ROUTED $rule
$encoder addPoint $x0 $y
$encoder addPoint $x1 $y
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint $x1 $y
$encoder addPoint $x1 [expr {$y + 30000}]
$encoder end
