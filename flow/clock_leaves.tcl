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
utl::info FLW 631 "$count leaf buffers on [dict size $nets] clock nets with a slew over $slew_limit ns"
