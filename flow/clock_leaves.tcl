set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set slew_limit 0.15
set cell [expr { 100 * $dbu }]

# The tree builder clusters no sinks on a net of fewer than about 200, so the
# gated trees of flops spread over the centre and the window channels end in
# leaf nets hundreds of microns long. Every clock pin whose slew is over the
# limit gets a buffer among its neighbours, one to each 100 um square of a
# leaf net, so that the long wire drives only buffer inputs.
estimate_parasitics -placement
set nets {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]] {
  if { [get_property $pin slew_max] > $slew_limit } {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set nets [$net getName] $net
  }
}
# The placement estimate misses what the router adds: in run route-6 a tag
# leaf of window A (clkbuf_4_4__f of g_tag[4], placed by the tree builder
# 290 to 370 um from its five flops) read 167 ps at typical at sign-off,
# over the 150 ps limit, while its estimate at slow was under it. A leaf
# net whose driver stands more than 300 um from one of its clock pins is
# buffered the same way (204 of the tree builder's leaf nets in a trial on
# run route-6's placement, 181 of them over 400 um).
set reach [expr { 300 * $dbu }]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [dict exists $nets [$net getName]] } {
    continue
  }
  set driver ""
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set driver [$iterm getInst]
    } elseif { [[$iterm getMTerm] getSigType] eq "CLOCK" && [[[$iterm getInst] getMaster] isSequential]
               && ![string match *gcp* [[[$iterm getInst] getMaster] getName]] } {
      lappend pins $iterm
    }
  }
  if { $driver eq "" || [llength $pins] == 0 } {
    continue
  }
  lassign [$driver getLocation] dx dy
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    if { abs($x - $dx) + abs($y - $dy) > $reach } {
      dict set nets [$net getName] $net
      break
    }
  }
}

set count 0
foreach net [dict values $nets] {
  set groups {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "CLOCK" } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups "[expr { $x / $cell }] [expr { $y / $cell }]" $iterm
  }
  dict for {square iterms} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $leaf_master clkleaf_$count]
    $buffer setLocation [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clkleaf_net_$count]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf
    }
    incr count
  }
}
utl::info FLW 631 "$count leaf buffers on [dict size $nets] clock nets with a slew over $slew_limit ns or a clock pin over 300 um from the driver"
