set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set ::delay_count 0

# clock pins of the registers below a net, through buffers and, if asked,
# clock gates
proc registers_below { net with_gates } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_buf_* $master] } {
        lappend pending [[$inst findITerm X] getNet]
      } elseif { [string match *gcp* $master] } {
        if { $with_gates } {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } elseif { [[$inst getMaster] isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# clock gates below a net, through buffers
proc gates_below { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_buf_* $master] } {
        lappend pending [[$inst findITerm X] getNet]
      } elseif { [string match *gcp* $master] } {
        lappend found $inst
      }
    }
  }
  return $found
}

# Names are looked up one by one, since get_pins misses escaped names that
# are given in a list.
proc sta_pins { names } {
  return [lmap name $names { get_pins $name }]
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

proc pin_arrival { iterm } {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# one delay buffer ahead of an input pin, beside its cell
proc delay_before { iterm } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $::delay_master clkdelay_$::delay_count]
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clkdelay_net_$::delay_count]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $iterm connect $output
  incr ::delay_count
}

# nets from a pin's net up to the root, through buffers
proc nets_above { net } {
  set path {}
  while { $net ne "NULL" } {
    lappend path $net
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        set driver $iterm
      }
    }
    if { $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $path
}

# Each group's registers are brought to the target by delay buffers ahead of
# the group's input pin. The first round adds what the deficit calls for at
# 0.1 ns a buffer, less a tenth to avoid overshoot, and later rounds add one
# at a time until every group is within half a buffer.
#
# Each round begins with a legalization. The buffers of one round stand on
# the pin that they delay until then, and a chain of them spread by the
# legalizer reads later: in a replay of a trial's tree stage, the seven
# buffers ahead of one window B tag group put it 0.18 ns later once
# legalized, and that gate's groups 0.25 ns apart where the balance had
# left them within 0.12 ns.
proc balance { groups target label } {
  set step 0.1
  for { set round 0 } { $round < 12 } { incr round } {
    detailed_placement
    estimate_parasitics -placement
    set means {}
    set added 0
    set short 0.0
    dict for {iterm registers} $groups {
      set mean [mean_arrival $registers]
      dict set means $iterm $mean
      set wanted [expr { [string is double -strict $target] ? $target : [dict get $target $iterm] }]
      set deficit [expr { $wanted - $mean }]
      set short [expr { max($short, $deficit) }]
      set count [expr { $round == 0 ? int($deficit / ($step * 1.1)) : ($deficit > $step / 2) }]
      for { set k 0 } { $k < $count } { incr k } {
        delay_before $iterm
        incr added
      }
    }
    utl::info FLW 621 [format "%s round %d: %d groups, register means %.3f to %.3f ns, %.3f ns short at most, %d delay buffers added" \
      $label $round [dict size $groups] [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $short $added]
    if { $added == 0 } {
      return $means
    }
  }
  return $means
}

# Each branching of a tree has its earlier branches delayed to the latest,
# from the leaves up, so that a tree whose sinks lie far apart reaches them
# together. Going from the leaves up, each branch is already even inside when
# it is delayed as a whole.
proc balance_trees { roots label } {
  set levels {}
  set level $roots
  for { set depth 0 } { $depth < 16 && [llength $level] > 0 } { incr depth } {
    set families {}
    set next {}
    foreach net $level {
      set children {}
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if { [$iterm getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[$cell getMaster] getName]] } {
          continue
        }
        set registers [registers_below [[$cell findITerm X] getNet] 0]
        if { [llength $registers] > 0 } {
          dict set children $iterm [sta_pins $registers]
          lappend next [[$cell findITerm X] getNet]
        }
      }
      if { [dict size $children] > 1 } {
        lappend families $children
      }
    }
    lappend levels $families
    set level $next
  }
  for { set depth [expr { [llength $levels] - 1 }] } { $depth >= 0 } { incr depth -1 } {
    set families [lindex $levels $depth]
    if { [llength $families] == 0 } {
      continue
    }
    # The latest branch moves as the others take their buffers, so the
    # targets are taken again for a second pass.
    for { set pass 0 } { $pass < 2 } { incr pass } {
      detailed_placement
      estimate_parasitics -placement
      set groups {}
      set targets {}
      foreach children $families {
        set latest 0.0
        dict for {iterm registers} $children {
          set latest [expr { max($latest, [mean_arrival $registers]) }]
        }
        dict for {iterm registers} $children {
          dict set groups $iterm $registers
          dict set targets $iterm $latest
        }
      }
      balance $groups $targets "$label level $depth"
    }
  }
}

set report [open $::env(REPORTS_DIR)/clock_balance.rpt w]

# trees below the taps and the clock gates
set taps [lmap inst [$block getInsts] { expr { [string match clkbranch_* [$inst getName]] ? $inst : [continue] } }]
set roots {}
foreach tap $taps {
  set net [[$tap findITerm X] getNet]
  lappend roots $net
  foreach gate [gates_below $net] {
    lappend roots [[$gate findITerm GCLK] getNet]
  }
}
estimate_parasitics -placement
balance_trees $roots trees

# taps to the latest tap
set tap_groups {}
foreach tap $taps {
  set registers [registers_below [[$tap findITerm X] getNet] 0]
  if { [llength $registers] == 0 } {
    set registers [registers_below [[$tap findITerm X] getNet] 1]
  }
  if { [llength $registers] > 0 } {
    dict set tap_groups [$tap findITerm A] [sta_pins $registers]
  }
}
estimate_parasitics -placement
set target 0.0
puts $report [format "%-40s %9s %9s %9s" tap registers input_ns mean_ns]
dict for {iterm registers} $tap_groups {
  set mean [mean_arrival $registers]
  set target [expr { max($target, $mean) }]
  puts $report [format "%-40s %9d %9.3f %9.3f" [[$iterm getInst] getName] [llength $registers] [pin_arrival $iterm] $mean]
}
set means [balance $tap_groups $target taps]

# clock gates to the taps' arrival
# A gate's own delay and tree come on top of its tap's, the spread tag flops'
# trees most, so each gate is fed from a net higher up the trunk, through a
# chain of buffers at most 400 um apart from that net's pin nearest the gate.
# The net is the latest whose pin, plus 0.2 ns a chain buffer, comes ahead
# of the target less the gate's latency, and delay buffers ahead of the gate
# make up the rest.
set ::feed_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::feed_pitch [expr { 400 * [$block getDbUnitsPerMicron] }]
set ::feed_count 0
set ::feed_chains {}
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc nearest_pin { net inst } {
  lassign [$inst getLocation] inst_x inst_y
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr { abs($x - $inst_x) + abs($y - $inst_y) }]
    if { $best eq "" || $distance < [lindex $best 3] } {
      set best [list $iterm $x $y $distance]
    }
  }
  return $best
}

# a net takes a feed only while it has fewer than eight loads
proc room_on { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      incr loads
    }
  }
  return [expr { $loads < 8 }]
}

proc feed_stages { distance } {
  return [expr { max(1, int(ceil(double($distance) / $::feed_pitch))) }]
}

proc on_macro { x y } {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

# The chain from a net to a gate's clock pin replaces any earlier chain of
# that gate, and keeps the delay buffers that stand ahead of the gate.
proc feed_chain { clock_pin net } {
  set block [ord::get_db_block]
  set gate [$clock_pin getInst]
  set loads [list $clock_pin]
  if { [dict exists $::feed_chains $clock_pin] } {
    lassign [dict get $::feed_chains $clock_pin] old_source cells nets
    set loads [lmap iterm [[lindex $nets end] getITerms] { expr { [$iterm getIoType] eq "INPUT" ? $iterm : [continue] } }]
    foreach cell $cells {
      odb::dbInst_destroy $cell
    }
    foreach old $nets {
      odb::dbNet_destroy $old
    }
  } else {
    $clock_pin disconnect
  }
  lassign [nearest_pin $net $gate] pin x0 y0 distance
  lassign [$gate getLocation] x1 y1
  set stages [feed_stages $distance]
  set positions {}
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner cx cy
    set positions {}
    set clear 1
    for { set k 0 } { $k < $stages } { incr k } {
      set along [expr { $distance * $k / $stages }]
      set first [expr { abs($cx - $x0) + abs($cy - $y0) }]
      if { $along <= $first && $first > 0 } {
        set x [expr { $x0 + ($cx - $x0) * $along / $first }]
        set y [expr { $y0 + ($cy - $y0) * $along / $first }]
      } else {
        set rest [expr { max(1, $distance - $first) }]
        set x [expr { $cx + ($x1 - $cx) * ($along - $first) / $rest }]
        set y [expr { $cy + ($y1 - $cy) * ($along - $first) / $rest }]
      }
      lappend positions [list $x $y]
      if { [on_macro $x $y] } {
        set clear 0
      }
    }
    if { $clear } {
      break
    }
  }
  set cells {}
  set nets {}
  set input $net
  foreach position $positions {
    set cell [odb::dbInst_create $block $::feed_master clkfeed_$::feed_count]
    $cell setLocation {*}$position
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block clkfeed_net_$::feed_count]
    $output setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $output
    lappend cells $cell
    lappend nets $output
    set input $output
    incr ::feed_count
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  dict set ::feed_chains $clock_pin [list $net $cells $nets]
}

set gates {}
foreach tap $taps {
  lappend gates {*}[gates_below [[$tap findITerm X] getNet]]
}
set gate_groups {}
puts $report [format "\n%-56s %9s %9s %9s %-24s" gate registers clock_ns mean_ns net]
foreach gate $gates {
  set registers [registers_below [[$gate findITerm GCLK] getNet] 1]
  if { [llength $registers] == 0 } {
    continue
  }
  set registers [sta_pins $registers]
  set clock_pin [$gate findITerm CLK]
  set clock_arrival [pin_arrival $clock_pin]
  set mean [mean_arrival $registers]
  set wanted [expr { $target - ($mean - $clock_arrival) }]
  set chosen [$clock_pin getNet]
  foreach net [nets_above [$clock_pin getNet]] {
    if { [room_on $net] == 0 } {
      continue
    }
    set chosen $net
    lassign [nearest_pin $net $gate] pin x y distance
    if { [pin_arrival $pin] + 0.2 * [feed_stages $distance] <= $wanted } {
      break
    }
  }
  puts $report [format "%-56s %9d %9.3f %9.3f %-24s" [$gate getName] [llength $registers] $clock_arrival $mean [$chosen getName]]
  feed_chain $clock_pin $chosen
  dict set gate_groups $clock_pin $registers
}
set means [balance $gate_groups $target gates]

# A gate that still arrives late is fed from one net further up.
for { set pass 0 } { $pass < 6 } { incr pass } {
  set moved 0
  dict for {clock_pin mean} $means {
    set above ""
    foreach net [lrange [nets_above [lindex [dict get $::feed_chains $clock_pin] 0]] 1 end] {
      if { [room_on $net] } {
        set above $net
        break
      }
    }
    if { $mean - $target > 0.05 && $above ne "" } {
      feed_chain $clock_pin $above
      incr moved
    }
  }
  if { $moved == 0 } {
    break
  }
  utl::info FLW 624 "$moved late clock gates fed from one net further up"
  set means [balance $gate_groups $target gates]
}

# The feeds load the trunk, and a gate whose tree is too slow for the root
# itself stays late, so the taps and gates are balanced once more to the
# latest of them.
estimate_parasitics -placement
foreach groups [list $tap_groups $gate_groups] {
  dict for {iterm registers} $groups {
    set target [expr { max($target, [mean_arrival $registers]) }]
  }
}
balance $tap_groups $target taps
balance $gate_groups $target gates

# branches of the other domains' trees
# Below each test clock mux the tree builder's first branches serve apart
# clusters (the raster flops above the line buffer and the port B registers
# in its channel), which it balances only coarsely. They are timed with
# test_mode at 0, since with test_mode free the latest arrival at their
# registers comes through core_clk.
set branch_groups {}
set_case_analysis 0 [get_ports test_mode]
foreach inst [$block getInsts] {
  if { ![string match *mux* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { $net eq "NULL" || [llength [lmap iterm [$net getITerms] { expr { [string match clkbuf_* [[$iterm getInst] getName]] ? 1 : [continue] } }]] == 0 } {
    continue
  }
  while { 1 } {
    set groups {}
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if { [$iterm getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[$cell getMaster] getName]] } {
        continue
      }
      set registers [registers_below [[$cell findITerm X] getNet] 1]
      if { [llength $registers] > 0 } {
        dict set groups $iterm $registers
      }
    }
    if { [dict size $groups] != 1 } {
      break
    }
    set net [[[[lindex [dict keys $groups] 0] getInst] findITerm X] getNet]
  }
  dict for {iterm registers} $groups {
    dict set groups $iterm [sta_pins $registers]
  }
  if { [dict size $groups] < 2 } {
    continue
  }
  set latest 0.0
  dict for {iterm registers} $groups {
    set latest [expr { max($latest, [mean_arrival $registers]) }]
  }
  balance $groups $latest [$inst getName]
  set branch_groups [dict merge $branch_groups $groups]
}
unset_case_analysis [get_ports test_mode]

# test clock feeds
# In the test modes every domain takes core_clk through its test clock mux,
# and sign-off holds the registers on port paths within 1.2 ns (3% of the
# tester's 40 ns) of their mean. The muxes of the receive B and SPI domains
# stand nearest the core_clk pad, so their port registers were clocked at
# 2.15 ns against a mean of 3.78 ns at slow (1.62 ns, run route-6), while
# those of receive A, fed from further, came at 3.15 ns. Each feed of the
# receive and SPI muxes is delayed ahead of the mux's test input, which only
# test_mode selects, until its domain's port registers come with the latest
# of them; func timing does not pass these buffers. They go no later: the
# test-mode hold delay that a scan-in link then needs counts against its
# func bound, which receive A's links met by 0.130 ns at 3.15 ns (run
# route-6). The pixel mux is left out: its domain's port registers are the
# video output flops, whose feed the forwarded vid_clk shares.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach pad [$block getInsts] {
    if { ![[$pad getMaster] isPad] } {
      continue
    }
    foreach iterm [$pad getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" } {
        continue
      }
      set pending [list [list [$iterm getNet] [expr { [$iterm getIoType] eq "OUTPUT" }]]]
      for { set depth 0 } { $depth < 6 && [llength $pending] > 0 } { incr depth } {
        set next {}
        foreach entry $pending {
          lassign $entry net forward
          foreach other [$net getITerms] {
            set inst [$other getInst]
            if { $inst eq $pad } {
              continue
            }
            set master [$inst getMaster]
            set type [$other getIoType]
            if { ($forward && $type ne "INPUT") || (!$forward && $type ne "OUTPUT") } {
              continue
            }
            if { [$master isSequential] } {
              dict set found [$inst getName] $inst
            } elseif { [regexp {^sg13g2_(buf|dlygate)} [$master getName]] } {
              foreach side [$inst getITerms] {
                if { [[$side getMTerm] getSigType] ne "SIGNAL" || [$side getNet] eq "NULL" } {
                  continue
                }
                if { ($forward && [$side getIoType] eq "OUTPUT") || (!$forward && [$side getIoType] eq "INPUT") } {
                  lappend next [list [$side getNet] $forward]
                }
              }
            }
          }
        }
        set pending $next
      }
    }
  }
  return $found
}

set ports [port_registers]
set feed_groups {}
set_case_analysis 1 [get_ports test_mode]
foreach inst [$block getInsts] {
  if { ![string match *mux* [[$inst getMaster] getName]] || [string match *u_clock_mux_pix* [$inst getName]] } {
    continue
  }
  set registers {}
  foreach clock_pin [registers_below [[$inst findITerm X] getNet] 1] {
    if { [dict exists $ports [file dirname $clock_pin]] } {
      lappend registers $clock_pin
    }
  }
  if { [llength $registers] == 0 } {
    utl::warn FLW 625 "no port registers below [$inst getName]"
    continue
  }
  dict set feed_groups [$inst findITerm A1] [sta_pins $registers]
}
if { [dict size $feed_groups] > 0 } {
  estimate_parasitics -placement
  set latest 0.0
  dict for {iterm registers} $feed_groups {
    set latest [expr { max($latest, [mean_arrival $registers]) }]
  }
  set means [balance $feed_groups $latest "test feeds"]
  dict for {iterm mean} $means {
    utl::info FLW 626 [format "%s: port registers at %.3f ns in the test modes, target %.3f ns" [[$iterm getInst] getName] $mean $latest]
  }
}
unset_case_analysis [get_ports test_mode]

puts $report [format "\n%-56s %9s %9s" group registers mean_ns]
foreach groups [list $tap_groups $gate_groups $branch_groups $feed_groups] {
  dict for {iterm registers} $groups {
    puts $report [format "%-56s %9d %9.3f" [[$iterm getInst] getName] [llength $registers] [mean_arrival $registers]]
  }
}
close $report
utl::info FLW 623 "$::delay_count delay buffers on [dict size $tap_groups] taps and [dict size $gate_groups] clock gates, target [format %.3f $target] ns"
