source flow/common/design.tcl

proc fail {message} {
    puts "idle power FAIL: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

set work [expr {[info exists ::env(OWN_POWER)] ? $::env(OWN_POWER) : "build/own_checks/power"}]
file mkdir $work
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set models [list scripts/clock_gate_model.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
set flags [list --binary --timing -j 2 -O1 -Wno-fatal -Wno-lint -Wno-style -Itb +define+FUNCTIONAL]
set runs {load {+test=workload +case=tests/cases/workload_sf8} idle {+test=idle +case=tests/cases/workload_sf8}}

# windows from the testbench on the RTL
if {[catch {exec verilator {*}$flags --Mdir $work/rtl --top-module rake_tb {*}$models \
        {*}[design_files rake_top] tb/rake_tb.sv > $work/rtl_build.log 2>@1}]} {
    fail "Verilator build of the RTL bench failed, see $work/rtl_build.log"
}
dict for {run plusargs} $runs {
    catch {exec timeout 600 $work/rtl/Vrake_tb {*}$plusargs +period_ns=7.5 > $work/rtl_$run.log 2>@1}
    set log [read_text $work/rtl_$run.log]
    if {![regexp -line {^BENCH PASS$} $log]} {
        fail "the $run run fails on the RTL, see $work/rtl_$run.log"
    }
    if {![regexp -line "^FIGURE ${run}_from_ns (\\S+)" $log - from($run)] \
            || ![regexp -line "^FIGURE ${run}_to_ns (\\S+)" $log - to($run)]} {
        fail "the $run run prints no window, see $work/rtl_$run.log"
    }
}

# the same runs on the netlists, with the activity of each window
# Both tools read one copy, so a netlist rewritten meanwhile cannot split them.
set netlists {}
foreach level {rake_top rake_branch} {
    if {![file exists $::env(NETLIST_$level)]} {
        fail "no netlist $::env(NETLIST_$level)"
    }
    file copy -force $::env(NETLIST_$level) $work/$level.v
    set ::env(NETLIST_$level) $work/$level.v
    lappend netlists $work/$level.v
}
set stage [expr {[info exists ::env(SPEF_rake_top)] && $::env(SPEF_rake_top) ne "" ? "final" : "placed"}]
source flow/common/kit.tcl
if {[catch {exec yosys -q -p "read_liberty -ignore_miss_func $cell_lib(typ); write_verilog -noattr $work/cells.v" 2>@1} message]} {
    fail "cell models: $message"
}
if {[catch {exec verilator {*}$flags --trace-saif --trace-underscore --Mdir $work/netlist --top-module power_tb {*}$models $work/cells.v \
        rtl/rake_pkg.sv {*}$netlists tb/rake_tb.sv scripts/power_tb.sv > $work/netlist_build.log 2>@1}]} {
    fail "Verilator build of the netlist bench failed, see $work/netlist_build.log"
}
dict for {run plusargs} $runs {
    file delete $work/$run.saif
    catch {exec timeout 1800 $work/netlist/Vpower_tb {*}$plusargs +period_ns=7.5 +from_ns=$from($run) +to_ns=$to($run) \
        +saif=$work/$run.saif > $work/netlist_$run.log 2>@1}
    set log [read_text $work/netlist_$run.log]
    if {![regexp -line {^POWER window} $log] || [regexp -line {BENCH FAIL|%Error} $log]} {
        fail "the $run run on the $stage netlist did not reach the end of its window cleanly, see $work/netlist_$run.log"
    }

    # Verilator counts the file's duration, and each bit's time at 0, from
    # time zero although tracing starts at the window, so both are moved to the
    # window here. The bench's packages are further roots that sta cannot
    # read, so every root but power_tb is left out.
    set from_ps [expr {round($from($run) * 1000)}]
    set input [open $work/$run.saif]
    set output [open $work/${run}_window.saif w]
    set skipping 0
    while {[gets $input line] >= 0} {
        if {[regexp {^ \(INSTANCE (\S+)} $line - root]} {
            set skipping [expr {$root ne "power_tb"}]
        }
        if {$skipping} {
            set skipping [expr {$line ne " )"}]
            continue
        }
        if {[regexp {^(.*\(T0 )(\d+)(\).*)$} $line - head zero tail]} {
            set line "$head[expr {max(0, $zero - $from_ps)}]$tail"
        } elseif {[regexp {^\(DURATION (\d+)\)$} $line - duration]} {
            set line "(DURATION [expr {$duration - $from_ps}])"
        }
        puts $output $line
    }
    close $input
    close $output
}

# standard-cell power of each window at the targets' corner and at typical
set corners {slow typ}
dict for {run plusargs} $runs {
    foreach corner $corners {
        if {[catch {exec env SAIF=$work/${run}_window.saif RUN=$run CORNER=$corner REPORT=$work/$run.$corner.rpt \
                sta -no_init -no_splash -exit scripts/power_report.tcl > $work/power_$run.$corner.log 2>@1}]} {
            fail "power of the $run window at the $corner corner failed, see $work/power_$run.$corner.log"
        }
        set log [read_text $work/power_$run.$corner.log]
        if {![regexp -line "^POWER $run $corner total (\\S+) macro (\\S+) pad (\\S+) W, (\\S+)% of pins annotated\$" $log \
                - total macro pad annotated]} {
            fail "no power figure in $work/power_$run.$corner.log"
        }
        if {$annotated < 95.0} {
            fail "only $annotated% of the pins have activity from the $run run"
        }
        set cells($run,$corner) [expr {$total - $macro - $pad}]
        lappend coverage $annotated
    }
}
foreach corner $corners {
    if {$cells(load,$corner) <= 0} {
        fail "no standard-cell power in the workload window at the $corner corner"
    }
    set ratio($corner) [expr {100.0 * $cells(idle,$corner) / $cells(load,$corner)}]
}

# figures for the hand-off, then the verdict on the slow corner
set condition {}
foreach corner $corners {
    if {![regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $corner_name($corner) - volts decimals minus degrees]} {
        fail "no voltage and temperature in the corner name $corner_name($corner)"
    }
    dict set condition $corner [format "%s.%s V, %s%s C" $volts $decimals [expr {$minus eq "m" ? "-" : ""}] $degrees]
}
set data [expr {$stage eq "final" ? "final netlists with SPEF" : "placed netlists without parasitics or clock tree"}]
puts [format "idle power: with carrier, workload run, window %.1f to %.1f ns" $from(load) $to(load)]
puts [format "idle power: without carrier, idle run, window %.1f to %.1f ns" $from(idle) $to(idle)]
foreach corner $corners {
    puts [format "idle power: %s corner (%s) standard cells %.3f mW with carrier, %.3f mW without, %.1f%%" \
        [dict get {slow slow typ typical} $corner] [dict get $condition $corner] \
        [expr {$cells(load,$corner) * 1e3}] [expr {$cells(idle,$corner) * 1e3}] $ratio($corner)]
}
set verdict [expr {$ratio(slow) > 15.0 ? "FAIL" : "PASS"}]
puts [format "idle power %s: idle %.3f mW is %.1f%% of full load %.3f mW in standard cells (limit 15%%), slow corner (%s), typical %.1f%%, %s, %.1f%% of pins annotated" \
    $verdict [expr {$cells(idle,slow) * 1e3}] $ratio(slow) [expr {$cells(load,slow) * 1e3}] [dict get $condition slow] \
    $ratio(typ) $data [tcl::mathfunc::min {*}$coverage]]
exit [expr {$verdict eq "FAIL"}]
