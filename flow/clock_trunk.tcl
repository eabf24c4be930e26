set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_pitch [expr {400 * $dbu}]
set ::trunk_count 0

# core_clk root net, the output of its pad
set pad ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if { [[[$iterm getInst] getMaster] isPad] } {
    set pad [$iterm getInst]
  }
}
if { $pad eq "" } {
  utl::error FLW 611 "no pad on the core_clk port"
}
set root ""
foreach iterm [$pad getITerms] {
  if { [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" } {
    set root [$iterm getNet]
  }
}

# floorplan columns and channels from the macros
set core [$block getCoreArea]
set window_pins {}
set line_pins {}
set window_box {}
set line_box {}
set ::macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  if { [$master findMTerm B_CLK] eq "NULL" } {
    lappend window_pins $pin_y
    lappend window_box [$box xMin] [$box xMax]
  } else {
    lappend line_pins $pin_y
    lappend line_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# the two pin edges of a facing pair bound one channel
proc channels { pin_ys } {
  set gap [expr { 300 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set found {}
  set sorted [lsort -integer $pin_ys]
  for { set i 0 } { $i < [llength $sorted] - 1 } { incr i } {
    set low [lindex $sorted $i]
    set high [lindex $sorted [expr { $i + 1 }]]
    if { $high - $low < $gap } {
      lappend found [expr { ($low + $high) / 2 }]
      incr i
    }
  }
  return $found
}
set window_channels [channels $window_pins]
set line_channels [channels $line_pins]
set window_low [tcl::mathfunc::min {*}$window_box]
set window_high [tcl::mathfunc::max {*}$window_box]
set line_low [tcl::mathfunc::min {*}[lmap {x0 y0 x1 y1} $line_box { set x0 }]]
set line_high [tcl::mathfunc::max {*}[lmap {x0 y0 x1 y1} $line_box { set x1 }]]
set line_bottom [tcl::mathfunc::min {*}[lmap {x0 y0 x1 y1} $line_box { set y0 }]]
set line_top [tcl::mathfunc::max {*}[lmap {x0 y0 x1 y1} $line_box { set y1 }]]
utl::info FLW 612 "window channels at [lmap y $window_channels { expr { $y / $dbu } }] um, line-buffer channels at [lmap y $line_channels { expr { $y / $dbu } }] um"

# trunk nodes
# The centre node lies midway between the north and south nodes, and each of
# those midway between its half's window channels, so both halves of the H
# are equal.
set centre_x [expr { ($window_high + $line_low) / 2 }]
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set south_channels [lmap y $window_channels { expr { $y < $middle ? $y : [continue] } }]
set north_channels [lmap y $window_channels { expr { $y >= $middle ? $y : [continue] } }]
set south_y [expr { ([tcl::mathfunc::min {*}$south_channels] + [tcl::mathfunc::max {*}$south_channels]) / 2 }]
set north_y [expr { ([tcl::mathfunc::min {*}$north_channels] + [tcl::mathfunc::max {*}$north_channels]) / 2 }]
set centre_y [expr { ($south_y + $north_y) / 2 }]

# sinks of the root net
# The test clock muxes pass core_clk only in test mode, where the tester's
# inputs are timed against it, so they are fed apart from the balanced taps.
set sinks {}
set mux_pins {}
foreach iterm [$root getITerms] {
  if { [$iterm getIoType] ne "INPUT" } {
    continue
  }
  if { [string match *mux* [[[$iterm getInst] getMaster] getName]] } {
    lappend mux_pins $iterm
  } else {
    lappend sinks $iterm
  }
}

proc iterm_xy { iterm } {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# sink regions
# The strip and the centre column are tall, so each is cut into bands.
set strip_edge $window_low
set bands {}
foreach {low high} [list [$core yMin] $south_y $south_y $centre_y $centre_y $north_y $north_y [$core yMax]] {
  lappend bands $low [expr { ($low + $high) / 2 }]
}
lappend bands [$core yMax]
proc band_of { y bands } {
  for { set i 1 } { $i < [llength $bands] - 1 } { incr i } {
    if { $y < [lindex $bands $i] } {
      return [expr { $i - 1 }]
    }
  }
  return [expr { [llength $bands] - 2 }]
}
set members {}
foreach iterm $sinks {
  lassign [iterm_xy $iterm] x y
  if { $x < $strip_edge } {
    set region strip_[band_of $y $bands]
  } elseif { $x < $window_high } {
    set nearest ""
    foreach channel $window_channels {
      if { $nearest eq "" || abs($y - $channel) < abs($y - $nearest) } {
        set nearest $channel
      }
    }
    set region window_[lsearch $window_channels $nearest]
  } elseif { $x < $line_low } {
    set region centre_[band_of $y $bands]
  } elseif { $y > $line_top } {
    set region line_north
  } elseif { $y < $line_bottom } {
    set region line_south
  } else {
    set nearest ""
    foreach channel $line_channels {
      if { $nearest eq "" || abs($y - $channel) < abs($y - $nearest) } {
        set nearest $channel
      }
    }
    set region line_[lsearch $line_channels $nearest]
  }
  dict lappend members $region $iterm
}

# tap locations
# A tap stands at the centroid of its region's sinks, and in a channel on the
# channel's centre line. Regions with fewer than eight sinks get no tap of
# their own.
set taps {}
dict for {region iterms} $members {
  if { [llength $iterms] < 8 } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr { $sum_x / [llength $iterms] }]
  set y [expr { $sum_y / [llength $iterms] }]
  if { [regexp {^window_(\d+)$} $region -> index] } {
    set y [lindex $window_channels $index]
  } elseif { [regexp {^line_(\d+)$} $region -> index] } {
    set y [lindex $line_channels $index]
  }
  dict set taps $region [list $x $y]
}

# a horizontal run at height y between x0 and x1 that no macro blocks
proc run_is_free { x0 x1 y } {
  set low [expr { min($x0, $x1) }]
  set high [expr { max($x0, $x1) }]
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if { $y > $by0 - 10000 && $y < $by1 + 10000 && $high > $bx0 && $low < $bx1 } {
      return 0
    }
  }
  return 1
}

# corners of the path from a node to a tap, up or down the node's column,
# across in a free row or channel, then up or down to the tap
proc route { from to corridors } {
  lassign $from x0 y0
  lassign $to x1 y1
  set best ""
  foreach y [concat [list $y1 $y0] $corridors] {
    if { [run_is_free $x0 $x1 $y] } {
      if { $best eq "" || abs($y - $y1) + abs($y - $y0) < abs($best - $y1) + abs($best - $y0) } {
        set best $y
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 613 "no free row from $from to $to"
  }
  return [list $x0 $y0 $x0 $best $x1 $best $x1 $y1]
}

proc path_length { points } {
  set length 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr { $length + abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  return $length
}

# point at a distance along a path
proc path_point { points distance } {
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set step [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    if { $distance <= $step && $step > 0 } {
      set fraction [expr { double($distance) / $step }]
      return [list [expr { round($x0 + ($x1 - $x0) * $fraction) }] [expr { round($y0 + ($y1 - $y0) * $fraction) }]]
    }
    set distance [expr { $distance - $step }]
  }
  return [lrange $points end-1 end]
}

# Buffers stand at equal steps along a path, the first at its start. The net
# of the last one is returned, and its loads go at the path's end.
proc buffer_path { input points stages } {
  set block [ord::get_db_block]
  set length [path_length $points]
  set net $input
  for { set k 0 } { $k < $stages } { incr k } {
    lassign [path_point $points [expr { $length * $k / $stages }]] x y
    set buffer [odb::dbInst_create $block $::trunk_master clktrunk_$::trunk_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clktrunk_net_$::trunk_count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set net $output
    incr ::trunk_count
  }
  return $net
}


proc stages_for { length } {
  return [expr { max(1, int(ceil(double($length) / $::trunk_pitch))) }]
}

# root to the centre node
# The pad stands under the window column, so the root runs east along the
# core's south edge to the centre column and then up it.
set pad_box [$pad getBBox]
set pad_x [expr { ([$pad_box xMin] + [$pad_box xMax]) / 2 }]
set edge_y [expr { [$core yMin] + 5 * $dbu }]
set points [list $pad_x $edge_y $centre_x $edge_y $centre_x $centre_y]
set centre_net [buffer_path $root $points [stages_for [path_length $points]]]

# centre node to the north and south nodes
set half_length [expr { $north_y - $centre_y }]
set node_net(north) [buffer_path $centre_net [list $centre_x $centre_y $centre_x $north_y] [stages_for $half_length]]
set node_net(south) [buffer_path $centre_net [list $centre_x $centre_y $centre_x $south_y] [stages_for $half_length]]
set node_xy(north) [list $centre_x $north_y]
set node_xy(south) [list $centre_x $south_y]

# branches to the taps
# Every branch has the stage count of the longest one, so that the taps are
# reached through equal numbers of buffers.
set corridors [concat $window_channels $line_channels]
set branches {}
set longest 0
dict for {region xy} $taps {
  set node [expr { [lindex $xy 1] >= $centre_y ? "north" : "south" }]
  set points [route $node_xy($node) $xy $corridors]
  dict set branches $region [list $node $points]
  set longest [expr { max($longest, [path_length $points]) }]
}
set branch_stages [stages_for $longest]
set tap_nets {}
dict for {region branch} $branches {
  lassign $branch node points
  set net [buffer_path $node_net($node) $points $branch_stages]
  set buffer [odb::dbInst_create $block $::trunk_master clkbranch_$region]
  $buffer setLocation {*}[lrange $points end-1 end]
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block clkbranch_net_$region]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap_net
  dict set tap_nets $region $tap_net
}

# sinks to their nearest tap
set counts {}
foreach iterm $sinks {
  lassign [iterm_xy $iterm] x y
  set nearest ""
  set distance 0
  dict for {region xy} $taps {
    set d [expr { abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1]) }]
    if { $nearest eq "" || $d < $distance } {
      set nearest $region
      set distance $d
    }
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $nearest]
  dict incr counts $nearest
}
dict for {region xy} $taps {
  utl::info FLW 614 [format "tap %-12s at %6.1f %6.1f um, %4d sinks" $region \
    [expr { [lindex $xy 0] / double($dbu) }] [expr { [lindex $xy 1] / double($dbu) }] [dict get $counts $region]]
}
utl::info FLW 615 "$::trunk_count trunk buffers, $branch_stages on each branch, [dict size $taps] taps"

# test clock muxes straight from the root, along the south edge and up the
# mux's own column where no macro stands in it, else up the centre column
# The pixel mux's feed has its stages twice as far apart as the trunk's: a
# stage of sg13g2_buf_16 took 0.13 to 0.16 ns at slow over 400 um with
# 50 fF, mostly the buffer's own delay, and that feed of 2.5 mm took 8 of
# them (1.25 ns), which left the forwarded vid_clk 0.413 ns late for the
# tester's output budget in the test modes (run route-6). The other feeds
# keep the trunk's pitch, since their domains' port registers come too early
# in the test modes already (flow/clock_balance.tcl).
set ::feed_pitch [expr { 2 * $::trunk_pitch }]
foreach iterm $mux_pins {
  lassign [iterm_xy $iterm] x y
  set clear 1
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 - 10000 && $x < $x1 + 10000 && $y > $y0 } {
      set clear 0
    }
  }
  if { $clear } {
    set points [list $pad_x $edge_y $x $edge_y $x $y]
  } else {
    set points [concat [list $pad_x $edge_y] [route [list $centre_x $edge_y] [list $x $y] $corridors]]
  }
  set pitch [expr { [string match *u_clock_mux_pix* [[$iterm getInst] getName]] ? $::feed_pitch : $::trunk_pitch }]
  set stages [expr { max(1, int(ceil(double([path_length $points]) / $pitch))) }]
  set net [buffer_path $root $points $stages]
  $iterm disconnect
  $iterm connect $net
}

# The pixel mux, an sg13g2_mux2_2 of the RTL, drove the pixel tree's two
# first buffers over 238 fF at 0.634 ns of slew (0.81 ns) in run route-6, on
# the path of the forwarded vid_clk in every mode. An sg13g2_buf_16 beside
# it takes that load, and the tree is built below the buffer. Put down on
# the mux itself, the buffer was legalized 714 um away in a trial, where
# the mux then drove 295 fF (0.82 ns) and the buffer 309 fF back (0.55 ns),
# so it goes on the free stretch of row nearest to the mux. Put there, it
# still ended 714 um away in run cts-3: the tree builder moves the driver of
# a net that it builds (to 1939.6 2162.2 um, on the line-buffer macro's edge,
# in a replay of that run's tree stage), and the legalizer then takes it
# west of the macros. The buffer is therefore FIRM while the tree is built
# and legalized, which kept it on its row in the replay, and
# flow/cts_post.tcl sets it back to PLACED after its last legalization.
proc free_spot { master x y } {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set reach [ord::microns_to_dbu 150]
  set pad 0
  if { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] && $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) ne "" } {
    set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  set boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach } {
      continue
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best ""
  set best_cost 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if { abs($row_y - $y) > $reach || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach } {
      continue
    }
    set site [[$row getSite] getWidth]
    set margin [expr { $pad * $site }]
    set busy {}
    foreach other $boxes {
      lassign $other x0 y0 x1 y1
      if { $y1 <= $row_y || $y0 >= [$box yMax] } {
        continue
      }
      lappend busy [list [expr { $x0 - $margin }] [expr { $x1 + $margin }]]
    }
    set origin [$box xMin]
    set start [expr { $origin + (($x - $origin) / $site) * $site }]
    for { set step 0 } { $step * $site <= $reach } { incr step } {
      foreach candidate [list [expr { $start - $step * $site }] [expr { $start + $step * $site }]] {
        if { $candidate < [$box xMin] || $candidate + $width > [$box xMax] } {
          continue
        }
        set clear 1
        foreach interval $busy {
          if { $candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0] } {
            set clear 0
            break
          }
        }
        if { $clear } {
          set cost [expr { abs($candidate - $x) + abs($row_y - $y) }]
          if { $best eq "" || $cost < $best_cost } {
            set best [list $candidate $row_y [$row getOrient]]
            set best_cost $cost
          }
          break
        }
      }
      if { $best ne "" && $step * $site > $best_cost } {
        break
      }
    }
  }
  return $best
}

set ::mux_buffers {}
foreach iterm $mux_pins {
  set mux [$iterm getInst]
  if { ![string match *u_clock_mux_pix* [$mux getName]] } {
    continue
  }
  set output [$mux findITerm X]
  set mux_net [$output getNet]
  set buffer [odb::dbInst_create $block $::trunk_master clkbuf_mux_pix]
  lassign [$mux getLocation] mux_x mux_y
  set spot [free_spot $::trunk_master $mux_x $mux_y]
  if { $spot eq "" } {
    utl::warn FLW 619 "no free row within 150 um of [$mux getName]; its buffer goes on the mux for the legalizer"
    $buffer setLocation $mux_x $mux_y
  } else {
    $buffer setLocation [lindex $spot 0] [lindex $spot 1]
    $buffer setOrient [lindex $spot 2]
  }
  $buffer setPlacementStatus FIRM
  set tree_net [odb::dbNet_create $block clkbuf_mux_pix_net]
  $tree_net setSigType CLOCK
  foreach load [$mux_net getITerms] {
    if { $load ne $output && [$load getIoType] eq "INPUT" } {
      $load disconnect
      $load connect $tree_net
    }
  }
  foreach bterm [$mux_net getBTerms] {
    utl::error FLW 617 "the pixel mux drives port [$bterm getName] directly"
  }
  [$buffer findITerm A] connect $mux_net
  [$buffer findITerm X] connect $tree_net
  dict set ::mux_buffers [$mux_net getName] [$tree_net getName]
  utl::info FLW 618 "[$mux getName] drives its tree through [$buffer getName] at [lmap v [$buffer getLocation] { expr { $v / 1000.0 } }] um"
}

# nets for the tree builder
# Given a list, the builder leaves the trunk as it is and builds only the
# listed nets. A net behind a clock gate or a test clock mux gets a tree only
# when it is listed too.
set clock_nets [lmap net [dict values $tap_nets] { $net getName }]
foreach net [concat [dict values $tap_nets] [lmap iterm $mux_pins { $iterm getNet }]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] ne "INPUT" || ![regexp {gcp|mux} [[$inst getMaster] getName]] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
        set name [[$output getNet] getName]
        if { [dict exists $::mux_buffers $name] } {
          set name [dict get $::mux_buffers $name]
        }
        lappend clock_nets $name
      }
    }
  }
}
source [file join [file dirname [info script]] clock_groups.tcl]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets]]]
utl::info FLW 616 "[llength $clock_nets] nets for the tree builder"
