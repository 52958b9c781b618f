# estimate SRAM turned back upright, which the floorplan check must refuse
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_est* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
