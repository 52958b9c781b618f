source flow/common/design.tcl
puts [join [design_files [lindex $argv 0]]]
