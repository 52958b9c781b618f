source flow/$::env(DESIGN)/setup.tcl
read_db build/$design/$::env(STAGE).odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 600 \
  build/$design/$::env(STAGE).png
exit
