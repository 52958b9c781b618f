set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist

# corners
set corners {slow fast typ}
set corner_name(slow) slow_1p08V_125C
set corner_name(fast) fast_1p32V_m40C
set corner_name(typ) typ_1p20V_25C

# the SRAM ships its fast view at -55 C, the nearest to the cells' -40 C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C

foreach corner $corners {
    set cell_lib($corner) $platform_dir/lib/sg13g2_stdcell_$corner_name($corner).lib
    set sram_lib($corner) $sram_dir/lib/${sram_master}_$sram_corner($corner).lib
}

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set sram_gds $sram_dir/gds/$sram_master.gds

# cells
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set buffer_cell {sg13g2_buf_1 A X}
set clock_gate_cell sg13g2_slgcp_1
set dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

# scan twins of the flops that synthesis may use
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set threads 4

# The kit's extraction rules hold one nominal model. Sign-off times its
# slow corner with that extraction's capacitance scaled by 1.12 and its
# fast corner by 0.88, through the C_UNIT of each corner's SPEF
# ('signoff help timing', corners and parasitics). Every timing session of
# the flow and of the own checks reads its corner's parasitics the same
# way: a copy of the nominal SPEF with the unit scaled. A flow that timed
# the slow corner on the nominal capacitance found +0.258 ns where
# sign-off found -0.012 ns on one top path (runs/release_1_2.rst).
array set spef_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# the nominal SPEF's copy for a corner, with its own name; the caller
# deletes it once read
proc corner_spef {spef corner} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {![regexp -line -indices {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text - value unit]} {
    error "no C_UNIT line in $spef"
  }
  set scaled [expr {[string range $text {*}$value] * $::spef_cap_scale($corner)}]
  set copy [file rootname $spef].$corner.[pid].spef
  set channel [open $copy w]
  puts -nonewline $channel [string replace $text {*}$value $scaled]
  close $channel
  return $copy
}

# each corner of the session reads its own scaled copy; -path and the like
# pass through to read_spef
proc read_corner_spefs {spef corners args} {
  foreach corner $corners {
    set copy [corner_spef $spef $corner]
    read_spef -corner $corner {*}$args $copy
    file delete $copy
  }
}
