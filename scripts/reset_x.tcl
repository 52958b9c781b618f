lassign $argv source patch
source flow/common/design.tcl

proc fail {message} {
    puts "reset X FAIL: $message"
    exit 1
}

set work build/own_checks/reset_x_$source
if {$patch ne ""} {
    set work build/own_checks/reset_x_[file tail [file dirname $patch]]
}
file delete -force $work
file mkdir $work

# design files, with the patch applied to a copy of the RTL
if {$source eq "rtl"} {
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
} elseif {$source eq "synth"} {
    set files {build/rake_top/synth.v build/rake_branch/synth.v}
} else {
    fail "unknown source $source"
}
foreach file $files {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

# kit models: cells, the clock gate and the SRAM
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set models [list $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v]

if {[catch {exec iverilog -g2012 -DFUNCTIONAL -o $work/sim.vvp -s reset_x_tb {*}$files {*}$models \
        scripts/reset_x_tb.sv > $work/build.log 2>@1}]} {
    fail "Icarus build failed, see $work/build.log"
}
if {[catch {exec timeout 1200 vvp -n $work/sim.vvp > $work/run.log 2>@1}]} {
    fail "simulation failed or timed out, see $work/run.log"
}

set channel [open $work/run.log]
set log [read $channel]
close $channel
if {![regexp -line {^checked (\d+) cycles, (\d+) with an unknown control output$} $log - checked unknown]} {
    fail "no result in $work/run.log"
}
if {![regexp -line {^(\d+) partial sums and (\d+) symbols$} $log - chips symbols]} {
    fail "no traffic count in $work/run.log"
}
if {$chips == 0 || $symbols == 0} {
    fail "the run gave $chips partial sums and $symbols symbols, so the datapath never ran"
}
foreach line [regexp -all -line -inline {^unknown at .*$} $log] {
    puts $line
}
set what [expr {$patch eq "" ? $source : "$source with [file tail $patch]"}]
if {$checked == 0 || $unknown > 0} {
    puts "reset X FAIL: $unknown of $checked cycles after reset with an unknown control output ($what)"
    exit 1
}
puts "reset X PASS: no unknown control output in $checked cycles after reset, $chips partial sums, $symbols symbols ($what)"
