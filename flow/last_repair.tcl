# Last round of a routed chip, first session: setup, load and func hold
# repair on the chip's own extraction (flow/last.mk). The routed repair
# round's session keeps the flow's two corners and judges the forwarded video
# outputs with mixed corner latencies, so its setup repair spent its passes on
# vid_data paths that func meets at sign-off: it left u_merge/next_seq[15] at
# -0.64 ns on the ECO chip (run eco-4) and at -0.155 ns on the frozen chip
# (run route-6). Here func is read alone at the slow corner (make passes
# CORNERS=slow), as sign-off reads one corner at a time, with the extraction
# of the chip that the round starts from at sign-off's capacitance factor;
# the resizer sizes and buffers the missing paths, and new and resized cells
# are legalized with every other cell locked. Hold at the fast corner and in
# the test modes follows in sessions of their own (flow/last_hold.tcl), and
# only the nets whose pins or cells changed are rerouted at the end
# (flow/route_reroute.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/../$::env(LAST_FROM)/6_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(OC_FUNC_SDC)
set_propagated_clock [all_clocks]
# The scan-in links from the receive pins keep the delay cells that shift
# hold put there: a setup repair here once removed one of them
# (flow/route_repair.tcl leaves the links out of its rounds on a repaired
# chip for the same reason). Their setup is repaired here all the same, with
# every delay cell and hold buffer held (below): with the test clocks
# of the receive and SPI domains balanced, a link's last hold cells drove
# 120 and 304 fF at 0.63 and 0.79 ns of slew, and the link missed its func
# bound by 0.091 ns in a trial (run cts-3). A first version barred buffer
# removal instead; the merge path of that run ended alike either way.

# Fillers go before the parasitics are read (flow/route_repair.tcl).
remove_fillers
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# each net's load in the placement estimate, before the extraction replaces it
set ::estimated_load [dict create]
set estimate_scene [sta::cmd_scene]
foreach db_net [$block getNets] {
  if { [$db_net isSpecial] || [$db_net getSigType] eq "CLOCK" } {
    continue
  }
  set net [get_nets -quiet [$db_net getName]]
  if { $net ne "" } {
    dict set ::estimated_load [$db_net getName] [expr { [$net capacitance $estimate_scene max] * 1e12 }]
  }
}

foreach corner [sta::scenes] {
  set spef $::env(RESULTS_DIR)/parasitics/$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  utl::info FLW 865 "extraction read for corner $corner: $spef"
  sta::set_path_divider /
}

puts "func at slow before the stage"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

# cells and connections as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
}

# The base chip's first last round (route_pass, from route_repair) trims the
# core_clk tree again, now on the repaired chip's own extraction
# (flow/clock_trim.tcl); the edits count as changes of the round, so they are
# legalized and rerouted with the rest. The ECO rounds keep the tree.
if { $::env(LAST_FROM) eq "route_repair" } {
  source [file join [file dirname [info script]] clock_trim.tcl]
}

# Sign-off found the frame bit 3 of filter A at 722 fF, routed around the
# congested centre column (run eco-4), so slew and capacitance are repaired
# first, at the margins of the repair round. A buffer that the repair adds
# here gets a new net, which the router may lead around the window macros as
# well: in a trial second pass of this stage (run eco-4), two new sg13g2_buf_1
# reached 381 fF against their 300 fF. The stage therefore buffers with
# sg13g2_buf_2 and larger.
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]
log_cmd repair_design -slew_margin 20 -cap_margin 20

# repair_design reads a net's capacitance from the extraction but sizes its
# buffering from the placement's Steiner tree, so a net that the router led
# around the macros keeps its load: frame[3] spreads over 674 um and is
# routed over 3,620 um, east of window B, north along the centre column and
# back west over Metal5 (run eco-4), and the repair left it at 722 fF. Each
# such net gets an sg13g2_buf_4 (1.2 pF limit) beside its driver for all its
# loads, or its driver the next size if it is a buffer, ahead of the timing
# repair. A net counts when its extracted load reaches 90% of its driver's
# Liberty limit, or its slew is over the limit; pad pins, whose limits
# sign-off replaces, and clock nets do not. The first version of this stage
# took the capacitance from report_check_types -violators, which lists only
# the nets over their limit, so the 10% margin never acted: the trial round
# on the frozen chip of run route-6 left u_depacketizer/wr_data[24] at
# 302.5 fF against 300 at sign-off (run route-7). A net whose extracted
# load is at least 150 fF and more than twice its placement estimate counts
# too: the router led it around, and the setup repair, which plans on the
# estimate, sees no cause for its delay. u_merge/_5776_ (an sg13g2_nand2_2)
# drove 445 fF at 2.18 ns of slew into an sg13g2_o21ai_1 on the merge's
# next_seq[15] path, 74% of its limit, and the repair stopped at -0.123 ns
# in its own view and -0.233 ns at sign-off (run cts-3).
proc liberty_cap_limits {} {
  set limits [dict create]
  foreach file $::env(SLOW_LIB_FILES) {
    set stream [open $file]
    set cell ""
    set pin ""
    while { [gets $stream line] >= 0 } {
      if { [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line unused cell] } {
        set pin ""
      } elseif { [regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line unused pin] } {
      } elseif { $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line unused value] } {
        dict set limits $cell/$pin $value
      }
    }
    close $stream
  }
  if { [dict size $limits] == 0 } {
    utl::error FLW 844 "no max_capacitance found in $::env(SLOW_LIB_FILES)"
  }
  return $limits
}

proc single_driver { db_net } {
  if { [$db_net getSigType] eq "CLOCK" || [$db_net isSpecial] } {
    return ""
  }
  set drivers {}
  foreach iterm [$db_net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    }
  }
  if { [llength $drivers] != 1 } {
    return ""
  }
  set driver [lindex $drivers 0]
  set master [[$driver getInst] getMaster]
  if { [$master isBlock] || [$master isPad] || [string match u_pad_* [[$driver getInst] getName]] } {
    return ""
  }
  return $driver
}

proc load_violators {} {
  set block [ord::get_db_block]
  set limits [liberty_cap_limits]
  set nets {}
  set report [open $::env(RESULTS_DIR)/load_violators.rpt w]
  set scene [sta::cmd_scene]
  foreach db_net [$block getNets] {
    set driver [single_driver $db_net]
    if { $driver eq "" } {
      continue
    }
    set key [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
    if { ![dict exists $limits $key] } {
      continue
    }
    set net [get_nets -quiet [$db_net getName]]
    if { $net eq "" } {
      continue
    }
    set load [expr { [$net capacitance $scene max] * 1e12 }]
    set limit [dict get $limits $key]
    if { $load >= 0.9 * $limit } {
      puts $report [format "%-60s %-28s %8.1f fF of %6.1f" [$db_net getName] $key [expr { $load * 1000 }] [expr { $limit * 1000 }]]
      dict set nets [$db_net getName] [list $net $driver]
    } elseif { $load >= 0.15 && [dict exists $::estimated_load [$db_net getName]]
               && $load > 2.0 * [dict get $::estimated_load [$db_net getName]] } {
      puts $report [format "%-60s %-28s %8.1f fF, %6.1f fF estimated" [$db_net getName] $key [expr { $load * 1000 }] \
        [expr { [dict get $::estimated_load [$db_net getName]] * 1000 }]]
      dict set nets [$db_net getName] [list $net $driver]
    }
  }
  set slew_report $::env(RESULTS_DIR)/slew_violators.rpt
  report_check_types -max_slew -violators -digits 4 > $slew_report
  set text [exec cat $slew_report]
  foreach line [split $text "\n"] {
    if { [llength $line] < 4 || ![regexp {^[^ ]+/[^ /]+$} [lindex $line 0]] } {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if { $pin eq "" || [string match u_pad_* [lindex $line 0]] } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    set driver [single_driver $db_net]
    if { $driver ne "" } {
      puts $report "[$db_net getName] slew: $line"
      dict set nets [$db_net getName] [list $net $driver]
    }
  }
  close $report
  return $nets
}
set load_nets [load_violators]
set count 0
dict for {name entry} $load_nets {
  lassign $entry net driver
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_buf_(2|4|8)$} $master unused size] } {
    set larger sg13g2_buf_[expr { 2 * $size }]
    utl::info FLW 842 "extracted load: $name ($master) becomes an $larger"
    $inst swapMaster [[ord::get_db] findMaster $larger]
    continue
  }
  utl::info FLW 842 "extracted load: $name ($master) gets an sg13g2_buf_4"
  insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name load_buf_$::env(FLOW_VARIANT)_$count -net_name load_net_$::env(FLOW_VARIANT)_$count
  incr count
}
utl::info FLW 843 "$count nets buffered for their extracted load"
# The resizer judges the nets that it creates or resizes by their placement
# estimate. A first run of this stage without margin reached +0.02 ns in its
# own view, and the rerouted chip's extraction then gave -0.39 ns at
# u_merge/look_words_a[4] and -0.34 ns at next_seq[15] (run eco-4), so the
# repair keeps 0.4 ns of setup margin.
# Pin swaps are left out. A swap moves a net to another pin of its load, so
# the net's extracted network no longer matches its pins; the chip after the
# repair, read with the same extraction, showed such a net with its total
# capacitance and no wire delay at all. In run route-9 the frozen
# chip's first last round swapped the inputs A1 and A2 of window A's
# u_window_a/_1767_ (sg13g2_a22oi_1), and the 306 fF net from _1763_ lost its
# 0.225 ns of wire delay in that reading, so rd_data[50] read +0.128 ns
# there; rerouted and extracted it read -0.17 ns at the start of the second
# round, which buffered that net and met it. Sizing keeps a net's pins, so
# its extraction holds. Without swaps, a trial of both rounds on the same
# chip (run route-9) began its second round at +0.27 ns, where its first
# had ended.
set held_cells {}
foreach inst [$block getInsts] {
  if { ([string match sg13g2_dlygate* [[$inst getMaster] getName]] || [string match hold* [$inst getName]])
       && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
log_cmd repair_timing -setup -verbose -max_passes 50 -repair_tns 100 -setup_margin 0.4 -skip_pin_swap
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# Hold in func at the slow corner: the frozen chip of run route-6 missed it by
# 0.049 ns at slow (0.005 at typical, 0.004 at fast) at one window A tag
# flop fed from filter A, whose gated leaves are clocked late, and its
# routed repair round, in the flow's two-corner session, left it. The tag
# flops' hold misses are worst at slow, so the slow corner that this stage
# reads finds them; the repair adds delay only where setup allows it. The
# fast corner and the test modes follow in flow/last_hold.tcl.
log_cmd repair_timing -hold -hold_margin 0.05 -setup_margin 0.1 -verbose

puts "func at slow after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# placement of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $routed $name] || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  if { [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# cells and connections as routed, for the reroute after the hold sessions
set snapshot [open $::env(RESULTS_DIR)/routed_cells.tcl w]
puts $snapshot [list set routed $routed]
puts $snapshot [list set pins $pins]
close $snapshot

orfs_write_db $::env(RESULTS_DIR)/5_5_held.odb
