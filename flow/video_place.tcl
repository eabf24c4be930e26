# The video output flop, its scan mux and its delay chain are moved beside
# their pad after global placement. The delay is derived with short wires at
# the output, and placement alone spreads the chain along the line from the
# raster to the pad, since every spacing on that line has the same length.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 30]

set moved 0
for {set bit 0} {$bit < 20} {incr bit} {
  set pad [$block findInst "u_pad_vid_data_$bit"]
  if {$pad eq "NULL"} {
    utl::error FLW 701 "no pad for vid_data\[$bit\]"
  }
  set pad_box [$pad getBBox]
  set y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set x [expr {[$core xMax] - $inset}]

  # back from the pad to the first flop, through the delay cells and the mux
  set cells {}
  set net [[$pad findITerm c2p] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    set master [$driver getMaster]
    if {[$master isSequential]} {
      break
    }
    set input [$driver findITerm A]
    if {[string match sg13g2_mux2_* [$master getName]]} {
      set input [$driver findITerm A0]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {![[[lindex $cells end] getMaster] isSequential]} {
    utl::error FLW 702 "no output flop found behind vid_data\[$bit\]"
  }

  foreach inst $cells {
    set row_height [[$inst getMaster] getHeight]
    $inst setLocation $x [expr {$y - $row_height / 2}]
    incr moved
  }
}
utl::info FLW 703 "$moved video output cells moved beside their pads"
