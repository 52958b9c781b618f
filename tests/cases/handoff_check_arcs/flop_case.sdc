create_clock -name clk -period 7.5 [get_ports clk]

source constraints/grade.tcl

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports d]
set_load 0.020 [get_ports q]

# port budgets from the mean register clock, as the levels set them
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4.5 [get_ports d]
set_input_delay {*}$core -min 0.0 [get_ports d]
set_output_delay {*}$core -max 4.5 [get_ports q]
set_output_delay {*}$core -min 0.0 [get_ports q]
