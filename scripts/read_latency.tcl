lassign $argv patch
source flow/common/design.tcl

proc fail {message} {
    puts "read latency FAIL: $message"
    exit 1
}

set work build/own_checks/read_latency
if {$patch ne ""} {
    set work build/own_checks/read_latency_[file tail [file dirname $patch]]
}
file delete -force $work
file mkdir $work

set files [design_files rake_top]
if {$patch ne ""} {
    if {![file exists $patch]} {
        fail "no patch $patch"
    }
    file copy rtl $work/rtl
    if {[catch {exec patch -p1 -d $work < $patch} message]} {
        fail "patch $patch does not apply: $message"
    }
    set files [lmap file $files { string cat $work/ $file }]
}

# the testbench's latency run, with the probe bound into the top
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set command [list verilator --binary --timing -j 2 -O1 --Mdir $work/obj --top-module rake_tb \
    -Wno-fatal -Wno-lint -Wno-style -Itb +define+FUNCTIONAL \
    scripts/clock_gate_model.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    {*}$files scripts/latency_probe.sv tb/rake_tb.sv]
if {[catch {exec {*}$command > $work/build.log 2>@1}]} {
    fail "Verilator build failed, see $work/build.log"
}
catch {exec timeout 600 $work/obj/Vrake_tb +test=latency +case=tests/cases/workload_sf8 +period_ns=7.5 > $work/run.log 2>@1}

set channel [open $work/run.log]
set log [read $channel]
close $channel
if {![regexp -line {^PROBE read_to_despreader_edges (-?\d+) over (\d+) blocks$} $log - edges blocks]} {
    fail "no probe figure in $work/run.log"
}
if {$blocks == 0 || $edges < 0} {
    fail "the probe saw no block reach the despreader"
}
set bench [expr {[regexp -line {^BENCH PASS$} $log] ? "passed" : "failed"}]
set port_to_port [expr {[regexp -line {^FIGURE latency_edges (\d+)} $log - value] ? "$value edges" : "not printed"}]

set limit 13
set verdict [expr {$edges > $limit ? "FAIL" : "PASS"}]
puts "read latency $verdict: ping-pong read of the newest word to chip 0 at the despreader input in $edges cycles at most over $blocks blocks (limit $limit); latency run $bench, port to port $port_to_port"
exit [expr {$verdict eq "FAIL"}]
