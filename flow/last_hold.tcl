# Last round of a routed chip: hold repair in one mode (OC_MODE, its SDC
# OC_MODE_SDC) at the flow's two corners, on the database of the round's
# first session (flow/last_repair.tcl), with the extraction of the chip that
# the round starts from. The first session repairs func hold at the slow
# corner alone; this one finds the fast corner's misses (the frozen chip of
# run route-6 missed func hold by 0.004 ns at fast at window A tag flops,
# and a trial of the first session alone left 0.003 ns there) and those of
# the test modes: the ECO chip of run eco-5 missed shift and capture hold by
# 0.071 ns at slow at one scan link inside window A
# (u_merge/look_stamp_a[16] to u_window_a/tags[423] SCD), since the round
# repaired func alone.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_held.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(OC_MODE_SDC)
set_propagated_clock [all_clocks]
if { $::env(OC_MODE) eq "func" } {
  # With two corners in one session, the forwarded vid_clk's latency mixes
  # them, so the video outputs read misses that sign-off, one corner at a
  # time, does not see; their timing is the video delay's (flow/clock_video.tcl).
  set_false_path -hold -to [get_ports vid_*]
} else {
  # The scan-in links from the receive pins keep the delay that the routed
  # repair round gave them (flow/route_hold_mode.tcl): a cell more for a few
  # picoseconds costs a link 0.75 ns of its func bound at slow (run route-5).
  # The repair below leaves them out, and only a link that misses hold by a
  # few picoseconds gets a small buffer (after the parasitics, below).
  # D inputs are repaired too. Their setup binds in func, which this session,
  # timed against the tester's 40 ns, cannot judge; the misses that the
  # earlier rounds leave here are crossings that the test modes time as one
  # domain (receive A's FIFO store to its read register, -0.018 ns at fast in
  # a trial), whose func bound is a 9.708 ns maximum delay, and sign-off's
  # func setup shows whether a repair here cost any.
}

source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] read_extraction.tcl]
read_round_extraction

puts "hold before repair in $::env(OC_MODE)"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Scan-in links short of their func bound: the setup repair of the round's
# first session holds every delay cell, since shift hold put them there, and
# lists the links left below 0.15 ns at slow (flow/last_repair.tcl). On the
# ECO chip of run route-11 the link from rxb_data[3] to u_spi/wr_data[2] SCD
# missed its func bound by 0.015 ns at sign-off, while its shift hold kept
# +0.917 ns at slow and +0.412 ns at fast. The pad feeds five
# sg13g2_dlygate4sd3_1 (3.40 ns at slow), whose last output feeds both
# receive B's capture flop data_q[3] D and the link's three buffers over
# 1.2 mm to SPI's chain head; the capture flop's shift hold needs all five.
# Its slack moved from round to round with the reroute of its long wire
# (+0.40, +0.68 and +0.03 ns at the start of the three ECO rounds).
# A listed link therefore gives up delay, one step at a time, until its
# func slack at slow reads 0.3 ns: where the link leaves a chain of delay
# cells that other loads share, its branch moves up the chain by one cell,
# so that the other loads keep their delay; on cells that only the link
# drives, a delay cell becomes a smaller one. A step stands only while every
# path from an input keeps 0.1 ns of hold at both corners of the session
# (twice the hold repair's margin), or what it had before the step. In a
# trial on route-11's ECO chip (run link-1) the move above the last shared
# cell left the link 0.121 ns of shift hold at fast in this session. The gain is the change of the link's setup
# slack at slow in this mode, whose data path is the one that func bounds.
# Each step is judged on the parasitics read again (flow/read_extraction.tcl),
# with the nets whose pins it moved taken from the placement estimate.
set link_trade_target 0.3
set link_hold_floor 0.1
proc antenna_cell { inst } {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}
proc signal_loads { net } {
  return [lmap iterm [$net getITerms] {
    expr { [$iterm isInputSignal] && ![antenna_cell [$iterm getInst]] ? $iterm : [continue] }
  }]
}
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}
proc hold_chain_cell { inst } {
  return [regexp {^sg13g2_(dlygate4sd[123]|buf)_[0-9]+$} [[$inst getMaster] getName]]
}
# The link's own cells, from its flop back to where its path joins other
# loads, and the join: the input pin of the link's branch, its net, and the
# cell that drives that net ("" where the path reaches its pad alone).
proc link_path { pin } {
  set own {}
  set load [sta::sta_to_db_pin $pin]
  while { 1 } {
    set net [$load getNet]
    set driver [net_driver $net]
    if { $driver eq "" } {
      return [list $own "" "" ""]
    }
    set inst [$driver getInst]
    if { [llength [signal_loads $net]] > 1 } {
      return [list $own $load $net $inst]
    }
    if { ![hold_chain_cell $inst] } {
      return [list $own "" "" ""]
    }
    lappend own $inst
    set load [$inst findITerm A]
  }
}
proc input_hold_below { floor } {
  set low [dict create]
  foreach path_end [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $floor] {
    dict set low [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $low
}
proc link_setup_slack { pin } {
  set path_end [lindex [find_timing_paths -path_delay max -from [all_inputs] -to $pin \
                          -group_path_count 1 -endpoint_path_count 1] 0]
  return [get_property $path_end slack]
}
# one step: the edit, the new reading, and the paths from inputs that it
# leaves short of hold (empty when the step stands)
proc link_step { pin floor edit } {
  set low_before [input_hold_below [expr { $floor + 0.5 }]]
  set setup_before [link_setup_slack $pin]
  uplevel 1 $edit
  read_round_extraction
  set worse {}
  dict for {endpoint slack} [input_hold_below $floor] {
    if { ![dict exists $low_before $endpoint] || $slack < [dict get $low_before $endpoint] - 1e-4 } {
      lappend worse [format "%s %.4f" $endpoint $slack]
    }
  }
  return [list $worse [expr { [link_setup_slack $pin] - $setup_before }]]
}
if { $::env(OC_MODE) eq "shift" } {
  source $::env(RESULTS_DIR)/link_setup.tcl
  set trades 0
  dict for {pin_name func_slack} $link_setup {
    set pin [get_pins $pin_name]
    set refused {}
    while { $func_slack < $link_trade_target } {
      lassign [link_path $pin] own branch join_net join_cell
      set step ""
      # the branch one cell up a shared chain
      if { $join_cell ne "" && [hold_chain_cell $join_cell] && "move [$join_cell getName]" ni $refused } {
        set upper [[$join_cell findITerm A] getNet]
        set step "move [$join_cell getName]"
        set edit [list apply {{branch net} { $branch disconnect; $branch connect $net }} $branch $upper]
        set undo [list apply {{branch net} { $branch disconnect; $branch connect $net }} $branch $join_net]
        set text "branch [$branch getName] moves above [$join_cell getName] to [$upper getName]"
      } else {
        foreach inst $own {
          set master [[$inst getMaster] getName]
          switch $master {
            sg13g2_dlygate4sd3_1 { set smaller {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} }
            sg13g2_dlygate4sd2_1 { set smaller {sg13g2_dlygate4sd1_1} }
            default { set smaller {} }
          }
          foreach cell $smaller {
            if { "$cell [$inst getName]" ni $refused } {
              set step "$cell [$inst getName]"
              set edit [list apply {{inst cell} { $inst swapMaster [[ord::get_db] findMaster $cell] }} $inst $cell]
              set undo [list apply {{inst cell} { $inst swapMaster [[ord::get_db] findMaster $cell] }} $inst $master]
              set text "[$inst getName] from $master to $cell"
              break
            }
          }
          if { $step ne "" } {
            break
          }
        }
      }
      if { $step eq "" } {
        break
      }
      lassign [link_step $pin $link_hold_floor $edit] worse gain
      if { [llength $worse] > 0 } {
        eval $undo
        read_round_extraction
        lappend refused $step
        utl::info FLW 867 [format "link to %s: %s refused, hold %s" $pin_name $text [lindex $worse 0]]
        continue
      }
      utl::info FLW 867 [format "link to %s: %s, func slack at slow %.4f %+.4f ns" $pin_name $text $func_slack $gain]
      set func_slack [expr { $func_slack + $gain }]
      incr trades
    }
    if { $func_slack < $link_trade_target } {
      utl::warn FLW 868 [format "link to %s ends its trade at %.4f ns of func slack at slow" $pin_name $func_slack]
    }
  }
  utl::info FLW 869 "$trades steps on scan-in links short of their func bound"
}

# Scan-in links short of hold: the reroute of a round moves a link's wires
# and its hold with them, by up to 0.017 ns at fast in a trial (run route-9:
# rxa_data[0] to u_spi/wr_data[0] SCD, +0.009 ns on the run's frozen chip
# and -0.009 ns after a trial round on its repair round's chip). A link
# below 0.02 ns gets one sg13g2_buf_1 beside its flop, up to three passes.
# In the trial that took this stage (run route-9) three buffers went on the
# links to u_spi/wr_data[0] and [2]: the links' test-mode hold then met
# with more than the chip's worst +0.035 ns, and the link to wr_data[2]
# kept +0.079 ns of its func bound at slow (+0.239 ns without its buffer);
# a delay cell would take about 0.7 ns of it.
if { $::env(OC_MODE) ne "func" } {
  set link_buffers 0
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set short {}
    foreach path_end [find_timing_paths -path_delay min -from [all_inputs] -to [get_pins */SCD] \
                        -group_path_count 200 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if { $slack < 0.02 } {
        lappend short [list [get_property $path_end endpoint] $slack]
      }
    }
    if { [llength $short] == 0 } {
      break
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach entry $short {
      lassign $entry pin slack
      set pin_name [get_full_name $pin]
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name link_hold_$::env(FLOW_VARIANT)_$::env(OC_MODE)_$link_buffers \
        -net_name link_hold_net_$::env(FLOW_VARIANT)_$::env(OC_MODE)_$link_buffers
      utl::info FLW 845 [format "scan-in link to %s at %.4f ns of hold gets an sg13g2_buf_1" $pin_name $slack]
      incr link_buffers
    }
  }
  utl::info FLW 846 "$link_buffers buffers on scan-in links short of hold"
  set_false_path -hold -from [all_inputs] -to [get_pins */SCD]
}

set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]
if { $::env(OC_MODE) eq "capture" } {
  source [file join [file dirname [info script]] reset_bypass.tcl]
}
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.1 -verbose

# The hold repair tries buffers and takes them back, and a net that it
# touched keeps another reading afterwards than its extraction: on the
# frozen chip of run route-11, route_last's func session found
# u_line_buffer/even_hi_din[19] D at +0.001 ns, added nothing, and ended at
# +0.050 ns, since the Q net of u_depacketizer/wr_data[51] now read 72.6 fF
# for its extracted 33.4; sign-off read +0.0016 ns there (run hold-1). The
# parasitics are therefore read again after the repair, and an endpoint
# still below 0.03 ns gets a cell on its pin, an sg13g2_buf_2 for a miss
# of up to 0.03 ns below that and an sg13g2_dlygate4sd1_1 beyond, where
# setup at that pin keeps 0.3 ns more than the cell's delay at slow (0.1
# and 0.35 ns are taken); up to three passes, each judged on a new reading.
set mend_floor 0.03
read_round_extraction
set mended 0
for { set pass 0 } { $pass < 3 } { incr pass } {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $mend_floor] {
    set pin [get_property $path_end endpoint]
    if { [$pin is_top_level_port] } {
      continue
    }
    lappend short [list $pin [get_property $path_end slack]]
  }
  if { [llength $short] == 0 } {
    break
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $short {
    lassign $entry pin slack
    set pin_name [get_full_name $pin]
    if { $mend_floor - $slack <= 0.03 } {
      set cell sg13g2_buf_2
      set cost 0.1
    } else {
      set cell sg13g2_dlygate4sd1_1
      set cost 0.35
    }
    set setup_end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    if { $setup_end ne "" && [get_property $setup_end slack] < $cost + 0.3 } {
      utl::warn FLW 874 [format "hold at %s stays at %.4f ns: setup %.4f ns" $pin_name $slack [get_property $setup_end slack]]
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if { !$found } {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    }
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name hold_mend_$::env(FLOW_VARIANT)_$::env(OC_MODE)_$mended \
      -net_name hold_mend_net_$::env(FLOW_VARIANT)_$::env(OC_MODE)_$mended
    utl::info FLW 873 [format "hold at %s read %.4f ns after the repair: %s on its pin" $pin_name $slack $cell]
    incr mended
  }
  read_round_extraction
}
utl::info FLW 875 "$mended cells on endpoints that the hold repair left short"

# placement of the new cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

puts "hold after repair in $::env(OC_MODE)"
report_worst_slack -min
report_tns -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/5_5_held.odb
