# clk_core and ring_clk
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/grade.tcl

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# port budgets from the mean register clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival ring_clk]
set core_half [expr {[get_property [get_clocks clk_core] period] / 2}]
set ring_half [expr {[get_property [get_clocks ring_clk] period] / 2}]

# samples and phase steps, west
set_input_delay {*}$core -max 3.0 [get_ports smp_*]
set_input_delay {*}$core -min 0.0 [get_ports smp_*]
set_output_delay {*}$core -max 3.4 [get_ports phs_*]
set_output_delay {*}$core -min 0.0 [get_ports phs_*]

# symbol link, east
set_input_delay {*}$core -max 3.4 [get_ports sym_ready]
set_input_delay {*}$core -min 0.0 [get_ports sym_ready]
set_output_delay {*}$core -max 3.4 [get_ports {sym_data[*] sym_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {sym_data[*] sym_valid}]

# register ring, north
set_input_delay {*}$ring -max $ring_half [get_ports ring_in]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in]
set_output_delay {*}$ring -max $ring_half [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# scan, south: chain 19 shifts on ring_clk, the others on clk_core
set core_test_in [get_ports {scan_en test_mode}]
set core_test_out {}
for {set bit 0} {$bit < 19} {incr bit} {
    lappend core_test_in [get_ports "scan_in\[$bit\]"]
    lappend core_test_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max $core_half $core_test_in
set_input_delay {*}$core -min 0.0 $core_test_in
set_output_delay {*}$core -max $core_half $core_test_out
set_output_delay {*}$core -min 0.0 $core_test_out
set_input_delay {*}$ring -max $ring_half [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max $ring_half [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[19]}]

# resets
# rst_n and ring_rst_n assert asynchronously and reach only their own
# synchronizers in function, so the path is bounded to one core period and
# its hold check is dropped. The zero input delays only name a clock for
# check_setup, since the bound overrides them.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring bridge
# Requests and acknowledges cross through two-flop synchronizers, and the
# address, data and read result are held until the far side has seen its
# request, so every path between the clocks is bounded to one core period and
# hold is not checked.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]
