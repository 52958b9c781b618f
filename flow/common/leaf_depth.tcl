# The tree builder hangs a few registers on a branch buffer, one level above
# the leaves, and those are clocked about 0.1 ns early, which sets the skew
# over both levels. Each gets a buffer of its own ahead of its clock pin for
# every missing level, counted among the registers behind the same gate or
# port.
proc level_leaf_depths {buffer_cell} {
  global clock_gate_cell
  set block [ord::get_db_block]
  set depths {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE" || [$master getName] eq $clock_gate_cell} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    set depth 0
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set origin [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
        break
      }
      set cell [$driver getInst]
      if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        set origin [$cell getName]
        break
      }
      incr depth
      set net [[$cell findITerm A] getNet]
    }
    dict lappend depths $origin [list $depth $pin]
  }

  # the tree stage edits nets after its last estimate, and insert_buffer
  # refuses stale parasitics (EST-0104)
  estimate_parasitics -placement
  set index 0
  dict for {origin sinks} $depths {
    set deepest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 0}]]
    foreach sink [lsort -index 1 -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $sinks] {
      lassign $sink depth pin
      for {} {$depth < $deepest} {incr depth} {
        set name [[$pin getInst] getName]/CLK
        set made [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
          -buffer_name clkdepth_$index -net_name clkdepth_net_$index]
        set buffer [$block findInst [get_full_name $made]]
        if {$buffer eq "NULL" || [[$buffer findITerm X] getNet] ne [$pin getNet]} {
          utl::error FLW 88 "leaf buffer ahead of $name not inserted"
        }
        $buffer rename clkdepth_$index
        [$pin getNet] rename clkdepth_net_$index
        [$pin getNet] setSigType CLOCK
        incr index
      }
    }
    utl::info FLW 89 "$origin: registers at depth $deepest, $index leaf buffers so far"
  }
  return $index
}
