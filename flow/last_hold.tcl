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

# The base chip's first last round (route_pass, from route_repair) delays
# the pixel domain's test-mode clock leg in its capture session
# (flow/last_test_leg.tcl), ahead of the hold repair of that session and of
# the shift session that follows. The ECO rounds keep the tree. Its buffers
# come after the snapshot above, so that the legalization below places
# them: taken before it, they were locked with the routed cells and stood on
# the mux (DPL-0033, run route-15's first start).
if { $::env(OC_MODE) eq "capture" && $::env(LAST_FROM) eq "route_repair" } {
  source [file join [file dirname [info script]] last_test_leg.tcl]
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
