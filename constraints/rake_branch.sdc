# clk_core
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

source constraints/grade.tcl

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# port budgets from the mean register clock, 60% of the period outside
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set outside [expr {0.6 * [get_property [get_clocks clk_core] period]}]

# reset, released by the top on clk_core
set_input_delay {*}$core -max $outside [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# samples
set samples [get_ports {smp_valid smp_first smp_i[*] smp_q[*]}]
set_input_delay {*}$core -max $outside $samples
set_input_delay {*}$core -min 0.0 $samples

# control
set control [get_ports {ctl_restart ctl_pilot ctl_ref_tap[*] ctl_weight_shift[*] ctl_sum_shift[*]}]
set_input_delay {*}$core -max $outside $control
set_input_delay {*}$core -min 0.0 $control

# clock gate enable
# ctl_enable ends at u_branch_gate, whose clock leads the mean register clock
# by about 2.5 ns, so the top drives it from a register beside the pin and
# keeps 4.0 ns outside.
set_input_delay {*}$core -max 4.0 [get_ports ctl_enable]
set_input_delay {*}$core -min 0.0 [get_ports ctl_enable]

# estimate readback
set_input_delay {*}$core -max $outside [get_ports {est_req est_addr[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {est_req est_addr[*]}]
set_output_delay {*}$core -max $outside [get_ports {est_ack est_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {est_ack est_data[*]}]

# partial sums, loop estimates and status
set results [get_ports {psum_* dll_* sts_*}]
set_output_delay {*}$core -max $outside $results
set_output_delay {*}$core -min 0.0 $results

# test
set test [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max $outside $test
set_input_delay {*}$core -min 0.0 $test
set_output_delay {*}$core -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# sram test port
# sram_256x32 ties the BIST port of every SRAM off, so its pins are held at
# their tie values here; otherwise they are timed against the tied A_BIST_CLK.
set sram_test_pins [get_pins {*/A_BIST_CLK */A_BIST_MEN */A_BIST_WEN */A_BIST_REN */A_BIST_ADDR[*] */A_BIST_DIN[*] */A_BIST_BM[*]}]
set_case_analysis 0 $sram_test_pins
