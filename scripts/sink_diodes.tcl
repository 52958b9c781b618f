# The flow's guard on the diodes of gates that partition outputs drive
# (report_sink_diodes, flow/common/diodes.tcl), run alone on a database.
read_db $::env(DATABASE)
source flow/common/diodes.tcl
report_sink_diodes
