lassign $argv level stage
set netlists [lrange $argv 2 end]
set work build/own_checks/scan_$level

proc fail {message} {
    puts "scan shift FAIL: $message"
    exit 1
}

proc read_chains {path} {
    if {![file exists $path]} {
        fail "no chain report $path"
    }
    set channel [open $path]
    set chains {}
    set listed {}
    set bit ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line - bit clock length]} {
            dict set chains $bit [list $clock $length]
            dict set listed $bit 0
        } elseif {$bit ne "" && [regexp {^\S+$} $line]} {
            dict incr listed $bit
        } else {
            close $channel
            fail "unreadable line in $path: $line"
        }
    }
    close $channel
    dict for {bit chain} $chains {
        if {[lindex $chain 1] != [dict get $listed $bit]} {
            fail "$path lists [dict get $listed $bit] flops for chain $bit of [lindex $chain 1]"
        }
    }
    return $chains
}

# expected lengths by port bit
set branch [read_chains build/rake_branch/scan_chains.txt]
if {$level eq "rake_branch"} {
    set expected $branch
    set define LEVEL_BRANCH
} elseif {$level eq "rake_top"} {
    set expected {}
    for {set copy 0} {$copy < 4} {incr copy} {
        dict for {bit chain} $branch {
            dict set expected [expr {4 * $copy + $bit}] $chain
        }
    }
    set expected [dict merge $expected [read_chains build/rake_top/scan_chains.txt]]
    set define LEVEL_TOP
} else {
    fail "unknown level $level"
}
set count [dict size $expected]
for {set bit 0} {$bit < $count} {incr bit} {
    if {![dict exists $expected $bit]} {
        fail "chain bits [dict keys $expected] are not 0 to [expr {$count - 1}]"
    }
}
set longest [tcl::mathfunc::max {*}[lmap {bit chain} $expected {lindex $chain 1}]]

foreach netlist $netlists {
    if {![file exists $netlist]} {
        fail "no netlist $netlist"
    }
}

# cell models from Liberty, the clock gate and SRAM from their own models
file mkdir $work
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if {[catch {exec yosys -q -p "read_liberty -ignore_miss_func $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" 2>@1} message]} {
    fail "cell models: $message"
}

# Verilator
set cycles [expr {$longest + 100}]
set command [list verilator --binary --timing -j 2 -O1 --Mdir $work/obj --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
    +define+$define +define+CHAINS=$count +define+CYCLES=$cycles +define+SEARCH=64 +define+SEED=7 +define+FUNCTIONAL \
    $work/cells.v scripts/clock_gate_model.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v {*}$netlists scripts/scan_shift_tb.sv]
if {[catch {exec {*}$command > $work/build.log 2>@1}]} {
    fail "Verilator build failed, see $work/build.log"
}
if {[catch {exec $work/obj/Vscan_shift_tb > $work/run.log 2>@1}]} {
    fail "simulation failed, see $work/run.log"
}

# each chain's delay against its length
set channel [open $work/run.log]
set log [read $channel]
close $channel
if {![regexp -line {^done$} $log]} {
    fail "simulation did not finish, see $work/run.log"
}
set failed 0
dict for {bit chain} [lsort -stride 2 -integer -index 0 $expected] {
    lassign $chain clock length
    if {![regexp -line "^chain $bit delay (\\S+)\$" $log - delay]} {
        fail "no result for chain $bit in $work/run.log"
    }
    if {$delay eq $length} {
        puts [format "chain %2d on %-8s %4d flops, pattern out after %4d cycles" $bit $clock $length $delay]
    } else {
        puts [format "chain %2d on %-8s %4d flops, pattern out after %s cycles: wrong" $bit $clock $length $delay]
        incr failed
    }
}
if {$failed} {
    puts "scan shift FAIL: $failed of $count chains wrong on the $stage netlist of $level ([join $netlists {, }])"
    exit 1
}
puts "scan shift PASS: $count of $count chains on the $stage netlist of $level, longest $longest flops ([join $netlists {, }])"
