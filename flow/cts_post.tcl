orfs_write_db $::env(RESULTS_DIR)/4_0_cts_tree.odb
set pin_list [open $::env(RESULTS_DIR)/macro_clock_pins.txt w]
puts $pin_list [join $::macro_clock_pins \n]
close $pin_list

# constraints with the clock tree
set ::clock_tree_built 1
source $::env(OC_FLOW_SDC)
estimate_parasitics -placement

# leaf buffers for spread gated flops, then taps and clock gates balanced
source [file join [file dirname [info script]] clock_leaves.tcl]
# Liberty's fanout limit of 8 binds the clock nets too. The trunk's nodes
# start every branch to their taps, the feeds of late clock gates join trunk
# nets, and the tree builder's roots of the SPI tree and of the line buffer's
# odd clock gate drove 16 loads each: six nets over the limit at sign-off in
# runs route-3 to route-6. Each clock net with more than 8 loads has them
# split in halves by location, along the longer side of their box, until no
# part holds more than 8, and each part gets an sg13g2_buf_16 at its centre.
# Every load of such a net then passes one more buffer. Twin buffers added
# on the routed chip instead had moved arrivals that its repair misjudged
# (run route-5), so the split is made at the tree stage, and ahead of the
# balance (flow/clock_balance.tcl), which then sees its buffers: split only
# after the balance (run cts-4), 25 nets took 62 buffers, and the second
# balance that this called for raised every register by about 0.5 ns, which
# put the receive port registers 1.487 ns ahead of the mean in the test
# modes against sign-off's 1.2. Split first, with the gate feeds joining only
# nets that have room, the split after the balance found nothing and the
# registers' mean stayed within 0.1 ns of run route-8's (run cts-5).
proc split_parts { iterms limit } {
  if { [llength $iterms] <= $limit } {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $wide ? 0 : 1 }]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms { list $iterm [lindex [[$iterm getInst] getLocation] $index] }]]
  set half [expr { [llength $sorted] / 2 }]
  set low [lmap entry [lrange $sorted 0 [expr { $half - 1 }]] { lindex $entry 0 }]
  set high [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]
  return [concat [split_parts $low $limit] [split_parts $high $limit]]
}

set ::split_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::split_total 0
proc split_clock_nets { label } {
  set block [ord::get_db_block]
  set split_master $::split_master
  set split_count $::split_total
  set split_nets 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net isSpecial] } {
      continue
    }
    set loads [lmap iterm [$net getITerms] { expr { [$iterm getIoType] eq "INPUT" ? $iterm : [continue] } }]
    if { [llength $loads] <= 8 } {
      continue
    }
    incr split_nets
    foreach part [split_parts $loads 8] {
      set sum_x 0
      set sum_y 0
      foreach iterm $part {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $block $split_master clksplit_$split_count]
      $buffer setLocation [expr { $sum_x / [llength $part] }] [expr { $sum_y / [llength $part] }]
      $buffer setPlacementStatus PLACED
      set part_net [odb::dbNet_create $block clksplit_net_$split_count]
      $part_net setSigType CLOCK
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $part_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $part_net
      incr split_count
    }
  }
  utl::info FLW 605 "$label: $split_nets clock nets over 8 loads split by [expr { $split_count - $::split_total }] buffers"
  set added [expr { $split_count - $::split_total }]
  set ::split_total $split_count
  return $added
}
split_clock_nets "before the balance"
detailed_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]

proc clock_pin_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# registers reached from one pin through buffers and delay cells
proc pin_registers { iterm } {
  set found {}
  set pending [list $iterm]
  set depth 0
  while { [llength $pending] > 0 && $depth < 6 } {
    set next {}
    foreach pin $pending {
      set net [$pin getNet]
      if { $net eq "NULL" } {
        continue
      }
      set input [expr { [$pin getIoType] eq "INPUT" }]
      foreach other [$net getITerms] {
        if { $other eq $pin } {
          continue
        }
        if { $input != [expr { [$other getIoType] eq "OUTPUT" }] } {
          continue
        }
        set inst [$other getInst]
        set master [$inst getMaster]
        if { [$master isSequential] } {
          dict set found [$inst getName] $inst
        } elseif { [regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]] } {
          foreach side [$inst getITerms] {
            set type [$side getIoType]
            if { ($input && $type eq "INPUT") || (!$input && $type eq "OUTPUT") } {
              if { [[$side getMTerm] getSigType] eq "SIGNAL" } {
                lappend next $side
              }
            }
          }
        }
      }
    }
    set pending $next
    incr depth
  }
  return [dict values $found]
}

# mean clock arrival of the registers wired to one port of a macro
proc port_register_arrival { inst port } {
  set registers {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { ![string match "${port}_*" $name] || [string match "*_CLK" $name] || [string match "*BIST*" $name] } {
      continue
    }
    foreach register [pin_registers $iterm] {
      dict set registers [$register getName] $register
    }
  }
  set arrivals {}
  foreach register [dict values $registers] {
    set clock_pin [clock_pin_of $register]
    if { $clock_pin ne "" } {
      lappend arrivals [list [get_property [get_pins $clock_pin] arrival_max_rise] $register]
    }
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 602 "no registers found at port $port of [$inst getName]"
  }
  set total 0.0
  foreach entry $arrivals {
    set total [expr { $total + [lindex $entry 0] }]
  }
  set mean [expr { $total / [llength $arrivals] }]

  # the register nearest the mean stands for the port's branch
  set sorted [lsort -real -index 0 [lmap entry $arrivals { list [expr { abs([lindex $entry 0] - $mean) }] [lindex $entry 1] }]]
  return [list $mean [llength $arrivals] [lindex $sorted 0 1]]
}

# The nets from a register's leaf net up to the root of its tree, through
# buffers and clock gates. A macro takes the free-running clock, so only the
# nets above the last clock gate are returned.
proc tree_path { net root_name } {
  set path {}
  while { $net ne "NULL" } {
    lappend path $net
    if { [$net getName] eq $root_name } {
      break
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match sg13g2_buf_* $master] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif { [string match sg13g2_slgcp_* $master] } {
      set path {}
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $path
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return "NULL"
}

proc driver_arrival { net } {
  set driver [driver_of $net]
  return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}


set split_count [split_clock_nets "after the balance"]

# A split here puts one more buffer ahead of the loads of the nets that it
# splits and none ahead of the others: in a trial of the split after the
# balance alone, the counter gates' registers came 4.58 to 4.94 ns apart at
# placement estimate where the balance had left its gates within 0.12 ns. If
# it finds a net to split, the trees, the taps and the gates are balanced
# once more, each to the latest again (procedures of
# flow/clock_balance.tcl); in run cts-5 it found none.
if { $split_count > 0 } {
  balance_trees $roots "trees after the split"
  detailed_placement
  estimate_parasitics -placement
  set target 0.0
  foreach groups [list $tap_groups $gate_groups] {
    dict for {iterm registers} $groups {
      set target [expr { max($target, [mean_arrival $registers]) }]
    }
  }
  balance $tap_groups $target "taps after the split"
  balance $gate_groups $target "gates after the split"
}

# a tap's feed buffer goes on the driver of the net that it joins, or on the
# tap buffer where that driver is no core cell
proc feed_beside { feed net buffer } {
  set driver [[driver_of $net] getInst]
  if { [[$driver getMaster] isCore] } {
    $feed setLocation {*}[$driver getLocation]
  } else {
    $feed setLocation {*}[$buffer getLocation]
  }
}

# macro clock taps
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster sg13g2_buf_4]
set tap_feed_master [[ord::get_db] findMaster sg13g2_buf_8]
set lead_target 0.8
set report [open $::env(REPORTS_DIR)/macro_clock_lead.rpt w]
puts $report [format "%-48s %-6s %-40s %8s %8s %8s %6s" macro pin tap register macro lead count]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set port [string index $pin_name 0]
  lassign [port_register_arrival $inst $port] register_arrival register_count register

  # tap buffer beside the clock pin, outside the macro
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  if { $pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y } {
    set y [expr { [$macro_box yMin] - 10000 }]
  } else {
    set y [expr { [$macro_box yMax] + 6000 }]
  }
  set buffer [odb::dbInst_create $block $tap_master "clktap_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "clktap_net_$index"]
  $tap_net setSigType CLOCK
  $iterm connect $tap_net
  [$buffer findITerm X] connect $tap_net

  # The wire to the macro is driven by a feed buffer beside the driver of
  # the net that the tap joins, so that net takes one input pin and no long
  # wire. Joined directly, two taps on the net of one sg13g2_buf_2 delay
  # cell slowed its registers by 0.5 ns after the balance above (centre_6
  # in a replay of run cts-3's tree stage).
  set feed [odb::dbInst_create $block $tap_feed_master "clktapfeed_$index"]
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block "clktapfeed_net_$index"]
  $feed_net setSigType CLOCK
  [$feed findITerm X] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  incr index

  # The tap joins the branch of the port's registers at the level whose
  # arrival is nearest to the lead, less the delay of the feed and the tap
  # (about 0.4 ns), and moves one
  # level at a time until the lead is within 0.15 ns of the target.
  set path [tree_path [[$register findITerm CLK] getNet] $root_name]
  if { [llength $path] == 0 } {
    utl::error FLW 604 "no free-running clock net above [$register getName]"
  }
  # The taps come after the fanout split and the last balance, so they join
  # only nets of fewer than eight loads and the split has nothing to add.
  set path [lmap net $path { expr { [llength [$net getITerms]] <= 8 ? $net : [continue] } }]
  if { [llength $path] == 0 } {
    utl::error FLW 634 "no clock net of fewer than eight loads above [$register getName]"
  }
  set wanted [expr { $register_arrival - $lead_target - 0.4 }]
  set level 0
  set nearest 1e9
  for { set k 0 } { $k < [llength $path] } { incr k } {
    set error [expr { abs([driver_arrival [lindex $path $k]] - $wanted) }]
    if { $error < $nearest } {
      set nearest $error
      set level $k
    }
  }
  set best ""
  set best_lead 0.0
  set input [$feed findITerm A]
  for { set tried 0 } { $tried < 8 } { incr tried } {
    set net [lindex $path $level]
    feed_beside $feed $net $buffer
    $input connect $net
    estimate_parasitics -placement
    set lead [expr { $register_arrival - [get_property [get_pins $inst_name/$pin_name] arrival_max_rise] }]
    if { $best eq "" || abs($lead - $lead_target) < abs($best_lead - $lead_target) } {
      set best $net
      set best_lead $lead
    }
    $input disconnect
    if { abs($lead - $lead_target) < 0.15 } {
      break
    }
    if { $lead < $lead_target && $level < [llength $path] - 1 } {
      incr level
    } elseif { $lead > $lead_target && $level > 0 } {
      incr level -1
    } else {
      break
    }
  }
  feed_beside $feed $best $buffer
  $input connect $best
  puts $report [format "%-48s %-6s %-40s %8.3f %8.3f %8.3f %6d" $inst_name $pin_name [$best getName] $register_arrival [expr { $register_arrival - $best_lead }] $best_lead $register_count]
  utl::info FLW 603 "$inst_name/$pin_name tapped from [$best getName], lead [format %.3f $best_lead] ns over $register_count registers"
}
close $report

# A tap joins only nets of fewer than eight loads (above), so this finds
# nothing unless a tap joined a net that the tap search could not avoid.
split_clock_nets "after the macro taps"

detailed_placement
estimate_parasitics -placement

# The macro taps above are joined through odb, which the estimator does not
# follow (EST-0104 at the next insertion), so the video clock comes after the
# estimate.
source [file join [file dirname [info script]] clock_video.tcl]

repair_design
repair_timing_helper -max_passes 20

# Hold buffers at the pads' core pins are put down outside the rows. They
# are moved to the core's edge, so that legalization finds room nearby.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isCore] || [$inst isFixed] } {
    continue
  }
  lassign [$inst getLocation] x y
  set inside_x [expr { min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set inside_y [expr { min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  if { $inside_x != $x || $inside_y != $y } {
    $inst setLocation $inside_x $inside_y
  }
}
detailed_placement -max_displacement {2000 400}
# The pixel mux buffer was FIRM through the tree builder and the
# legalizations of this stage (flow/clock_trunk.tcl); later repairs may size
# it again.
foreach inst [$block getInsts] {
  if { [string match clkbuf_mux_pix* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
    utl::info FLW 620 "[$inst getName] kept at [lmap v [$inst getLocation] { expr { $v / 1000.0 } }] um through the tree stage"
  }
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
