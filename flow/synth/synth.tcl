yosys -import

source flow/$::env(LEVEL)/setup.tcl
set out build/$design
if {[info exists ::env(OUT)]} {
    set out $::env(OUT)
}
file mkdir $out/synth

# kit cells and macros as black boxes
read_liberty -lib -overwrite $cell_lib(slow)
read_liberty -lib -overwrite $sram_lib(slow)
set stat_libs [list $cell_lib(slow) $sram_lib(slow)]

# sources
set slang_args [list --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach module $rtl_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design
chformal -remove

# synchronizers and clock gates stay whole until mapped
foreach module $kept_modules {
    setattr -mod -set keep_hierarchy 1 $module\$*
}

# coarse
synth -top $design -flatten -booth -noabc -run :fine
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$sr

# fine
synth -top $design -noabc -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
select -assert-none t:\$_DLATCH* t:\$_SR_*

# flops named after their registers
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

# logic, mapped for delay at the slow corner
# ABC's buffering is left out, because fanout is repaired after placement.
setundef -zero
set constraints $out/synth/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_2"
puts $channel "set_load 6.0"
close $channel
set script "+strash;dch,-f;map,-B,0.9,{D};topo;stime,-c;upsize,-c,{D};dnsize,-c,{D};stime,-c"
abc -liberty $cell_lib(slow) {*}$dont_use_args -constr $constraints -D $abc_delay_ps -script $script
opt_clean -purge

# ties and pass-through wires
hilomap -hicell {*}$tie_high -locell {*}$tie_low
splitnets
insbuf -buf {*}$buffer_cell

# flat netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# The front end hands the partition's local parameters to its black box
# instances, which OpenROAD's netlist reader refuses, so they are dropped.
foreach module $rtl_blackboxes {
    set cells [tee -q -s result.string dump t:$module]
    set parameters [lsort -unique [lmap {- name} [regexp -all -inline {parameter \\(\S+)} $cells] { set name }]]
    if {[llength $parameters]} {
        setparam {*}[concat {*}[lmap name $parameters { list -unset $name }]] t:$module
    }
}
check -assert -mapped
select -assert-none t:sg13g2_dlhq* t:sg13g2_dlhr* t:sg13g2_dllr*

# reports
tee -q -o $out/synth/check.txt check
tee -q -o $out/synth/stat.txt stat {*}[concat {*}[lmap lib $stat_libs { list -liberty $lib }]]
tee -q -o $out/synth/stat.json stat -json {*}[concat {*}[lmap lib $stat_libs { list -liberty $lib }]]

# counts without buffers and ties
set areas {}
foreach lib $stat_libs {
    set channel [open $lib]
    foreach {- type area} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\{]*area\s*:\s*([0-9.]+)} [read $channel]] {
        dict set areas $type $area
    }
    close $channel
}
set channel [open $out/synth/stat.json]
set stat [json::json2dict [read $channel]]
close $channel
set total [dict get $stat design]
set cells 0
set logic_area 0.0
set flops 0
set ties 0
set buffers 0
dict for {type count} [dict get $total num_cells_by_type] {
    if {[string match sg13g2_tie* $type]} {
        incr ties $count
    } elseif {[string match sg13g2_buf_* $type]} {
        incr buffers $count
    } elseif {$type in $macros} {
        continue
    } else {
        incr cells $count
        set logic_area [expr {$logic_area + $count * [dict get $areas $type]}]
        if {[string match sg13g2_df* $type]} {
            incr flops $count
        }
    }
}
set summary [format "%s: %d cells without buffers and ties (%d flops), %.0f um2; %d ties, %d buffers; total %.0f um2 with macros" \
    $design $cells $flops $logic_area $ties $buffers [dict get $total area]]
puts $summary
set channel [open $out/synth/summary.txt w]
puts $channel $summary
close $channel

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
