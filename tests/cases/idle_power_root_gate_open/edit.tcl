# The root clock gate's enable is tied high, so the top's gated tree runs in idle.
set block [ord::get_db_block]
set gate [lindex [lmap inst [$block getInsts] {expr {[string match u_root_gate* [$inst getName]] ? $inst : [continue]}}] 0]
set enable [$gate findITerm GATE]
$enable disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] power_case_tie]
set high [odb::dbNet_create $block power_case_high]
[$tie findITerm L_HI] connect $high
$enable connect $high
