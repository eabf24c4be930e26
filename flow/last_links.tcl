# Last round of a routed chip: the scan-in links from the receive pins, after
# the hold sessions (flow/last_hold.tcl), in two steps of their own. With
# OC_MODE=func, read at the slow corner alone (make passes CORNERS=slow),
# the step lists each link below 0.15 ns of its func bound; with
# OC_MODE=shift, at the flow's two corners, the listed links give up delay.
#
# The round's setup repair holds every delay cell, since shift hold put them
# there. On the ECO chip of run route-11 the link from rxb_data[3] to
# u_spi/wr_data[2] SCD missed its func bound by 0.015 ns at sign-off, while
# its shift hold kept +0.917 ns at slow and +0.412 ns at fast. The pad feeds
# five sg13g2_dlygate4sd3_1 (3.40 ns at slow), whose last output feeds both
# receive B's capture flop data_q[3] D and the link's three buffers over
# 1.2 mm to SPI's chain head. Its slack moved from round to round with the
# reroute of its long wire (+0.40, +0.68 and +0.03 ns at the start of the
# three ECO rounds). The steps come after the hold sessions, since those
# change the links too: in run link-2 the frozen chip's last round put a
# buffer after the last shared delay cell in its setup repair, the capture
# flop's D then missed shift hold, and the shift session's repair put a
# sixth delay cell at the head of the shared chain, which took the link
# from +0.41 to +0.016 ns at sign-off.
#
# A listed link gives up delay, one step at a time, until its func slack at
# slow reads 0.3 ns: where the link leaves a chain of delay cells that other
# loads share, its branch moves up the chain by one cell, so that the other
# loads keep their delay; on cells that only the link drives, a delay cell
# becomes a smaller one. A step stands only while every path from an input
# keeps 0.07 ns of hold at both corners of the session (the hold repair's
# margin of 0.05 ns and 0.02 ns more), or what it had before the step;
# capture times these paths as shift does. The floor was 0.1 ns until run
# route-14, whose frozen chip missed the link into u_spi/count[1] SCD by
# 0.123 ns at sign-off after the step that made its last delay cell an
# sg13g2_dlygate4sd2_1 was refused at 0.0786 ns. On that chip with
# sign-off's extraction, one corner a session (run link-3), the swap reads
# +0.210 ns of func setup at slow and +0.076 ns of shift hold at fast, where
# sign-off read the link's hold before the swap 0.027 ns above that
# session. In a trial on route-11's ECO chip (run link-1) the
# move above the last shared cell left the link 0.121 ns of shift hold at
# fast. The gain is the change of the link's setup slack at slow in shift,
# whose data path is the one that func bounds. Each step is judged on the
# parasitics read again (flow/read_extraction.tcl), with the nets whose pins
# it moved taken from the placement estimate.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_held.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(OC_MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] read_extraction.tcl]
read_round_extraction

if { $::env(OC_MODE) eq "func" } {
  set link_setup_floor 0.15
  set link_setup [dict create]
  foreach path_end [find_timing_paths -path_delay max -from [all_inputs] -to [get_pins */SCD] \
                      -group_path_count 1000 -endpoint_path_count 1 -slack_max $link_setup_floor] {
    dict set link_setup [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  set stream [open $::env(RESULTS_DIR)/link_setup.tcl w]
  puts $stream [list set link_setup $link_setup]
  close $stream
  utl::info FLW 866 "[dict size $link_setup] scan-in links below $link_setup_floor ns of their func bound at slow"
  dict for {pin_name slack} $link_setup {
    utl::info FLW 866 [format "  %s at %.4f ns" $pin_name $slack]
  }
  exit
}

if { $::env(OC_MODE) ne "shift" } {
  utl::error FLW 877 "the link steps run in func or shift, not in $::env(OC_MODE)"
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set link_trade_target 0.3
set link_hold_floor 0.07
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
  set link_file $::env(RESULTS_DIR)/link_setup.tcl
  if { ![file readable $link_file] } {
    utl::error FLW 876 "no list of scan-in links from the func step: $link_file"
  }
  source $link_file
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

# placement of the resized cells only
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

orfs_write_db $::env(RESULTS_DIR)/5_5_held.odb
