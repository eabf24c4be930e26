# long nets split before the tree
# The resizer cannot put a buffer in front of a dont_touch load (RSZ-3006),
# so nets into the video delay cells are held out of this pass. The stock
# repair before it has already fixed their slew and capacitance.
set held_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isDoNotTouch] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net ne "NULL" && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}

estimate_parasitics -placement
repair_design -max_wire_length $::env(OC_MAX_WIRE_LENGTH) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

foreach net $held_nets {
  $net setDoNotTouch 0
}
