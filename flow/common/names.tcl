# The scan port buffers carry a bus index inside their names
# (scan_in[0]_buffer), which a SPEF reader takes for a bus bit, so that a
# session reading its own extraction back finds no such instance (STA-1650)
# and leaves those nets without parasitics. They are renamed ahead of any
# extraction: in the ECO passes, and again in the finish stage for a
# database written before.
proc rename_scan_port_buffers {block} {
  set renamed 0
  foreach inst [$block getInsts] {
    if {[regexp {^(scan_(?:in|out))\[(\d+)\](_buffer)$} [$inst getName] - port bit suffix]} {
      $inst rename ${port}_$bit$suffix
      incr renamed
    }
  }
  utl::info FLW 55 "$renamed scan port buffers renamed"
  return $renamed
}
