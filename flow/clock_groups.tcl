# Spread nets: groups of clock pins below one root buffer
#
# The tag flops of each window slot sit in two columns about 800 um apart,
# on the east side of the window column and at the west ends of its
# channels, each column 700 to 1,500 um long, with the window macros in
# between. The tree builder placed the leaf buffers of these nets up to
# 1,395 um from their flops (run cts-3's tree stage), the long leaf wires
# ended 0.2 to 0.45 ns later at sign-off than their placement estimate
# said, and the spread within one tag gate's flops reached 0.46 ns, the
# largest part of core_clk's skew.
#
# Every net given to the tree builder whose clock pins spread over more
# than 400 um on a side is therefore split before the builder runs: its
# pins are parted at the widest gap along either axis until each part
# fits in 300 um on both sides, each part gets an sg13g2_buf_16 at its
# centre, and one sg13g2_buf_16 beside the net's driver drives the parts.
# The builder then builds the part nets, which are compact, and the
# balancing after the tree (flow/clock_balance.tcl, step 1) delays the
# nearer parts to the farthest.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_master [[ord::get_db] findMaster sg13g2_buf_16]
set spread_limit [expr { 400 * $dbu }]
set part_limit [expr { 300 * $dbu }]

# a list of {iterm x y}, parted at its widest gap until every part fits
proc clock_parts { points limit } {
  set xs [lmap p $points { lindex $p 1 }]
  set ys [lmap p $points { lindex $p 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { ($width <= $limit && $height <= $limit) || [llength $points] < 2 } {
    return [list $points]
  }
  # widest gap between neighbours along each axis that is over the limit
  set best_gap -1
  foreach axis {1 2} size [list $width $height] {
    if { $size <= $limit } {
      continue
    }
    set sorted [lsort -integer -index $axis $points]
    for { set k 1 } { $k < [llength $sorted] } { incr k } {
      set gap [expr { [lindex $sorted $k $axis] - [lindex $sorted [expr { $k - 1 }] $axis] }]
      if { $gap > $best_gap } {
        set best_gap $gap
        set best_axis $axis
        set best_k $k
      }
    }
  }
  set sorted [lsort -integer -index $best_axis $points]
  return [concat [clock_parts [lrange $sorted 0 [expr { $best_k - 1 }]] $limit] \
    [clock_parts [lrange $sorted $best_k end] $limit]]
}

# a list of {inst x y} halved along its longer side until no part holds
# more than the limit
proc clock_halves { entries limit } {
  if { [llength $entries] <= $limit } {
    return [list $entries]
  }
  set xs [lmap e $entries { lindex $e 1 }]
  set ys [lmap e $entries { lindex $e 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $entries]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [clock_halves [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [clock_halves [lrange $sorted $half end] $limit]]
}

set group_count 0
set mid_count 0
set repeater_count 0
set grouped_nets 0
set new_clock_nets {}
foreach name $clock_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    lappend new_clock_nets $name
    continue
  }
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set driver $iterm
    } elseif { [$iterm getIoType] eq "INPUT" } {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
  }
  # Only the nets of the clock gates and of the core_clk taps are parted;
  # the test clock muxes' trees, which carry the port registers and the
  # forwarded vid_clk, are left to the builder.
  if { $driver eq "" || [llength $points] < 2
       || !([string match *slgcp* [[[$driver getInst] getMaster] getName]]
            || [string match clkbranch_* [[$driver getInst] getName]]) } {
    lappend new_clock_nets $name
    continue
  }
  set xs [lmap p $points { lindex $p 1 }]
  set ys [lmap p $points { lindex $p 2 }]
  if { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $spread_limit
       && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $spread_limit } {
    lappend new_clock_nets $name
    continue
  }
  incr grouped_nets

  # root buffer beside the driver
  set root [odb::dbInst_create $block $group_master clkgroup_root_$grouped_nets]
  $root setLocation {*}[[$driver getInst] getLocation]
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block clkgroup_root_net_$grouped_nets]
  $root_net setSigType CLOCK
  foreach point $points {
    [lindex $point 0] disconnect
  }
  [$root findITerm A] connect $net
  [$root findITerm X] connect $root_net

  set parts [clock_parts $points $part_limit]
  set group_buffers {}
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach point $part {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set buffer [odb::dbInst_create $block $group_master clkgroup_$group_count]
    $buffer setLocation [expr { $sum_x / [llength $part] }] [expr { $sum_y / [llength $part] }]
    $buffer setPlacementStatus PLACED
    set part_net [odb::dbNet_create $block clkgroup_net_$group_count]
    $part_net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $part_net
    foreach point $part {
      [lindex $point 0] connect $part_net
    }
    lappend new_clock_nets [$part_net getName]
    lappend group_buffers [list $buffer {*}[$buffer getLocation]]
    incr group_count
  }
  # The root drives at most eight: more group buffers are halved by place
  # under buffers at their centres, so that the fanout split after the
  # balance (flow/cts_post.tcl) leaves these nets alone. Split after the
  # balance, a depacketizer net of 17 groups spread its registers over
  # 1.0 ns in a trial.
  if { [llength $group_buffers] > 8 } {
    foreach half [clock_halves $group_buffers 8] {
      set sum_x 0
      set sum_y 0
      foreach entry $half {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set middle [odb::dbInst_create $block $group_master clkgroup_mid_$mid_count]
      $middle setLocation [expr { $sum_x / [llength $half] }] [expr { $sum_y / [llength $half] }]
      $middle setPlacementStatus PLACED
      set middle_net [odb::dbNet_create $block clkgroup_mid_net_$mid_count]
      $middle_net setSigType CLOCK
      [$middle findITerm A] connect $root_net
      [$middle findITerm X] connect $middle_net
      foreach entry $half {
        set input [[lindex $entry 0] findITerm A]
        $input disconnect
        $input connect $middle_net
      }
      incr mid_count
    }
  }
  # Loads more than 450 um from the root or a middle buffer are reached
  # through sg13g2_buf_16 stages at most 400 um apart (buffer_path, from
  # the trunk), along an L from the driver. Left to the repair after the
  # balance, one buffer on a tag root net moved a window B group 0.6 ns
  # against the rest in a trial.
  set drivers [list $root]
  foreach inst [$block getInsts] {
    if { [string match clkgroup_mid_* [$inst getName]] && [[[$inst findITerm A] getNet] getName] eq [$root_net getName] } {
      lappend drivers $inst
    }
  }
  foreach driver_inst $drivers {
    set out_net [[$driver_inst findITerm X] getNet]
    lassign [$driver_inst getLocation] x0 y0
    foreach load [$out_net getITerms] {
      if { [$load getIoType] ne "INPUT" } {
        continue
      }
      lassign [[$load getInst] getLocation] x1 y1
      set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      if { $length <= 450 * $dbu } {
        continue
      }
      set stages [expr { int(ceil(double($length) / $::trunk_pitch)) - 1 }]
      set lpath [list $x0 $y0 $x1 $y0 $x1 $y1]
      $load disconnect
      # buffer_path puts its first stage on the driver; the stages start one
      # pitch out instead
      set step [expr { $length / ($stages + 1) }]
      set first [path_point $lpath $step]
      set rest [concat $first [lrange $lpath [expr { abs($x1 - $x0) > $step ? 2 : 4 }] end]]
      set end_net [buffer_path $out_net $rest $stages]
      $load connect $end_net
      incr repeater_count $stages
    }
  }
  utl::info FLW 632 "$name: [llength $points] clock pins in [llength $parts] groups"
}
set clock_nets $new_clock_nets
utl::info FLW 633 "$grouped_nets spread clock nets in $group_count groups of at most 300 um, $mid_count buffers between roots and groups, $repeater_count repeaters"
