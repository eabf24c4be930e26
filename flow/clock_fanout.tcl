# clock nets over the fanout limit
# The trunk's branch points, the pad's feeds and two tree roots drive 9 to 16
# sinks (run route-4). A buffer over the limit gets a twin on its own input
# net that takes half of its sinks. The pad's feeds go behind two buffers,
# so that every branch gains the same delay. Antenna diodes are not sinks.
set fanout_limit 8
set twin_count 0
for { set round 0 } { $round < 4 } { incr round } {
  set crowded {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
        lappend sinks $iterm
      }
    }
    if { $driver ne "" && [llength $sinks] > $fanout_limit } {
      lappend crowded [list $net $driver $sinks]
    }
  }
  if { [llength $crowded] == 0 } {
    break
  }

  foreach entry $crowded {
    lassign $entry net driver sinks
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set sinks [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $sinks]
    set half [expr { [llength $sinks] / 2 }]
    if { [string match sg13g2_buf_* $master] } {
      set groups [list [lrange $sinks 0 [expr { $half - 1 }]]]
      set source [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_IOPad* $master] } {
      set groups [list [lrange $sinks 0 [expr { $half - 1 }]] [lrange $sinks $half end]]
      set source $net
      set master sg13g2_buf_16
    } else {
      utl::warn FLW 711 "[$net getName] has [llength $sinks] sinks behind $master, left as it is"
      continue
    }
    foreach moved $groups {
      incr twin_count
      set twin [odb::dbInst_create $block [[ord::get_db] findMaster $master] clktwin_$twin_count]
      set twin_net [odb::dbNet_create $block clktwin_net_$twin_count]
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect $source
      [$twin findITerm X] connect $twin_net
      $twin setLocation {*}[$inst getLocation]
      $twin setPlacementStatus PLACED
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $twin_net
      }
      utl::info FLW 712 "[$net getName]: [llength $moved] of [llength $sinks] sinks moved to [$twin getName]"
    }
  }
}
