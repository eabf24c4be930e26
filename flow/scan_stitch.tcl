set block [ord::get_db_block]

proc scan_pad_net {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        return [list $inst $net]
      }
    }
  }
  error "scan_stitch: no connected pad cell on $port"
}

# chain heads, scan-in nets on the core side of the receive pads
set heads {}
foreach port {rxa_data[0] rxa_data[1] rxa_data[2] rxa_data[3] rxb_data[0] rxb_data[1] rxb_data[2] rxb_data[3]} {
  lassign [scan_pad_net $block $port p2c] pad net
  lassign [$pad getLocation] x y
  lappend heads [list $port $net $y $x]
}

# chain tails, the scan input of the mux in front of each video pad
set tails {}
for {set k 0} {$k < 8} {incr k} {
  lassign [scan_pad_net $block "vid_data\[$k\]" c2p] pad net
  set mux ""
  while {$mux eq "" && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      set mux $driver
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$mux eq ""} {
    error "scan_stitch: vid_data\[$k\] is not driven by a scan mux"
  }
  lappend tails [$mux findITerm A1]
}

# scan flops
set scan_flops {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
    }
  }
}

# chains of 100 flops or more keep a difference of one flop within 1%
if {[llength $scan_flops] < 800} {
  error "scan_stitch: only [llength $scan_flops] scan flops, run scan_replace first"
}

# With every pad placed the flow skips its placement ahead of this step, so the
# chains get a global placement of their own.
if {$unplaced > 0} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

set flops {}
foreach inst $scan_flops {
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock domain of a flop, from the test clock mux that feeds its tree.
# Every domain runs on core_clk in test mode, but each has its own tree, and
# the receive and SPI trees are far shorter than the core tree, so a chain
# that goes back and forth between them needs hold delay at every change.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return core
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {u_clock_mux_([a-z]+)} [$driver getName] unused domain]} {
      return $domain
    } else {
      return core
    }
  }
  return core
}
set domain_rank {rxa 0 rxb 0 spi 1 core 2 pix 3}

# Eight bands of equal count from north to south. The highest scan-in pad
# takes the northernmost band.
set heads [lsort -real -decreasing -index 2 $heads]
set flops [lsort -integer -decreasing -index 2 $flops]
set count [llength $flops]

# Each band is walked from west to east in columns 40 um wide, up one column
# and down the next.
set column [expr {int(40.0 * [$block getDbUnitsPerMicron])}]
set chains {}
for {set band 0} {$band < 8} {incr band} {
  set first [expr {$band * $count / 8}]
  set last [expr {($band + 1) * $count / 8 - 1}]
  set walk {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set index [expr {$x / $column}]
    set key [expr {$index % 2 ? -$y : $y}]
    set rank [dict get $domain_rank [clock_domain $inst]]
    lappend walk [list $inst $index $key $rank]
  }

  # Within a band the receive flops come first, next to the scan-in pads, then
  # SPI, core and pixel flops, so that a chain changes domain at most three
  # times, each in the order of rising insertion delay but the last.
  set walk [lsort -integer -index 2 $walk]
  set walk [lsort -integer -index 1 $walk]
  set walk [lsort -integer -index 3 $walk]
  lappend chains [lmap step $walk {lindex $step 0}]
}

# A chain must start on a receive or SPI flop. In test mode their trees are
# short (about 1.0 ns from the pin at fast against 2.1 ns for the core tree),
# so the scan-in link needs little hold delay, and that delay still fits the
# functional bound on the link at slow. A band with no such flop takes the
# receive or SPI flop nearest to its scan-in pad from another band that keeps
# one at its own head; that chain grows by one flop and the other shrinks.
proc head_rank {inst} {
  return [dict get {rxa 0 rxb 0 spi 1 core 2 pix 3} [clock_domain $inst]]
}
for {set k 0} {$k < 8} {incr k} {
  set chain [lindex $chains $k]
  if {[head_rank [lindex $chain 0]] <= 1} {
    continue
  }
  lassign [lindex $heads $k] port unused pad_y pad_x
  set best ""
  foreach other {0 1 2 3 4 5 6 7} {
    if {$other == $k} {
      continue
    }
    set donor [lindex $chains $other]
    if {[head_rank [lindex $donor 0]] > 1} {
      continue
    }
    # every flop of the donor's receive and SPI part but its head
    for {set i 1} {$i < [llength $donor] - 1} {incr i} {
      set inst [lindex $donor $i]
      if {[head_rank $inst] > 1} {
        break
      }
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pad_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pad_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $other $i]
      }
    }
  }
  if {$best eq ""} {
    error "scan_stitch: no receive or SPI flop left for the head of the $port chain"
  }
  lassign $best distance other i
  set donor [lindex $chains $other]
  set inst [lindex $donor $i]
  lset chains $other [lreplace $donor $i $i]
  lset chains $k [linsert $chain 0 $inst]
  puts [format "scan chain %s: head %s (%s) taken from band %d, %.0f um from the pad" $port [$inst getName] \
    [clock_domain $inst] $other [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# The last flop of a chain must be fed by logic, so that no chain ends on a
# synchronizer stage, whose output may reach nothing but the next stage.
proc fed_by_logic {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
      return [expr {![regexp {^sg13g2_(s?df|dl|tie|buf|IOPad)} $driver]}]
    }
  }
  return 0
}

set stitched {}
foreach chain $chains head $heads {
  set tail [llength $chain]
  while {$tail > 0 && ![fed_by_logic [lindex $chain $tail-1]]} {
    incr tail -1
  }
  if {$tail == 0} {
    error "scan_stitch: no flop of a band is fed by logic"
  }
  set chain [concat [lreplace $chain $tail-1 $tail-1] [lrange $chain $tail-1 $tail-1]]
  lappend stitched [list [lindex $head 0] [lindex $head 1] $chain]
}

# connect, from the scan-in net through each flop's Q to the next flop's SCD
set lengths {}
foreach entry $stitched {
  lassign $entry port previous chain
  set mux_input [lindex $tails [expr {([string match rxa* $port] ? 0 : 4) + [string index $port end-1]}]]
  foreach inst $chain {
    set scan_in [$inst findITerm SCD]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $q connect $previous
    }
  }

  # the mux input was tied low in the netlist
  set tie_net [$mux_input getNet]
  $mux_input disconnect
  $mux_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set changes 0
  set last_domain ""
  foreach inst $chain {
    set domain [clock_domain $inst]
    if {$last_domain ne "" && $domain ne $last_domain} {
      incr changes
    }
    set last_domain $domain
  }
  puts [format "scan chain %s: %d flops, %d domain changes, out on %s" $port [llength $chain] $changes [[$mux_input getInst] getName]]
  lappend lengths [llength $chain]
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan chains: %d flops in 8 chains of %d to %d" $count $shortest $longest]
