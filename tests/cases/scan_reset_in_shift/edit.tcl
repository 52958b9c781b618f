# The core reset bypass loses its test_mode select, so the last synchronizer
# stage drives the domain reset while it shifts.
set block [ord::get_db_block]
set mux [[$block findNet core_rst_n] getFirstOutput]
set select [[$mux getInst] findITerm S]
$select disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L_LO] connect $low
$select connect $low
