# Test-mode leg of the pixel domain's clock, in the capture session of the
# base chip's first last round (flow/last_hold.tcl, route_pass)
#
# In the test modes every domain takes core_clk through its test clock mux
# (oc_clock_mux, input A1), and the muxes hang on the core_clk trunk ahead
# of the core's own tree, so their registers are clocked earlier than the
# core's. On the frozen chip of run route-14 the pixel registers read 2.77
# to 3.10 ns at slow in capture, against a mean of 3.984 ns over sign-off's
# 6,020 capture port registers, and u_raster/format_q[0] (2.774 ns) broke
# the port-register band of 1.2 ns (3% of the 40 ns tester period) by
# 9.6 ps: with the clear arcs timed, rst_n reaches every register that
# samples a register it clears, this pixel register among them.
#
# This step puts sg13g2_buf_2 in front of the pixel mux's A1 pin, a path
# that only the test modes use, until the earliest pixel register lies
# within leg_band (0.85 ns) below the mean of every register's clock arrival
# at slow, the 1.2 ns band less 0.35 ns for the later rounds and the ECO.
# The vid_clk output carries the same leg in the test modes (the tester's
# strobe window, 0.759 ns of setup slack at slow in run route-14), so a
# buffer stays only while that output keeps leg_vid_floor (0.2 ns) of
# setup slack. The receive and SPI legs are left alone: their registers
# head the scan chains at the receive pins, whose shift hold counts from
# the ideal tester edge, and a later clock there costs the scan-in links
# hold delay that their func bound cannot spare (flow/last_links.tcl).
#
# The session has both corners loaded; a clock pin's arrival_max_rise is
# the slow corner's. Each reading follows a new read of the parasitics
# (flow/read_extraction.tcl), with the new nets from the placement estimate.

set leg_band 0.85
set leg_vid_floor 0.2
set leg_buffers_max 8

set leg_mux_name u_core/u_clock_mux_pix/u_mux
set leg_mux [$block findInst $leg_mux_name]
if { $leg_mux eq "NULL" } {
  utl::error FLW 880 "test clock leg: no mux $leg_mux_name"
}

proc leg_pin_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

# clock pins of registers below a mux output, through the tree's buffers,
# inverters and clock gates
proc leg_sinks { mux } {
  set registers [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] $pin
  }
  set found {}
  set queue {}
  foreach iterm [$mux getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend queue [$iterm getNet]
    }
  }
  set seen [dict create]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if { [regexp {^sg13g2_(buf|inv|dlygate)} $master]
           || ([regexp {^sg13g2_s?lgcp} $master] && $pin_name eq "CLK") } {
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
            lappend queue [$other getNet]
          }
        }
      } elseif { ![[$inst getMaster] isBlock] } {
        if { [dict exists $registers $iterm] } {
          lappend found [dict get $registers $iterm]
        }
      }
    }
  }
  return $found
}

proc leg_reading { sinks } {
  set all [lmap pin [all_registers -edge_triggered -clock_pins] { leg_pin_arrival $pin }]
  set all [lmap value $all { expr { $value eq "INF" || $value eq "" ? [continue] : $value } }]
  set sum 0.0
  foreach value $all {
    set sum [expr { $sum + $value }]
  }
  set mean [expr { $sum / [llength $all] }]
  set leg [lmap pin $sinks { leg_pin_arrival $pin }]
  set vid [lindex [find_timing_paths -path_delay max -to [get_ports vid_clk] \
                     -group_path_count 1 -endpoint_path_count 1] 0]
  if { $vid eq "" } {
    utl::error FLW 881 "test clock leg: no setup path to vid_clk"
  }
  return [list $mean [tcl::mathfunc::min {*}$leg] [tcl::mathfunc::max {*}$leg] \
            [get_property $vid slack]]
}

set leg_sink_pins [leg_sinks $leg_mux]
if { [llength $leg_sink_pins] == 0 } {
  utl::error FLW 882 "test clock leg: no register below $leg_mux_name"
}
lassign [leg_reading $leg_sink_pins] leg_mean leg_low leg_high leg_vid
set leg_order [lsort -real -index 1 [lmap pin $leg_sink_pins { list [get_full_name $pin] [leg_pin_arrival $pin] }]]
foreach entry [lrange $leg_order 0 2] {
  utl::info FLW 888 [format "test clock leg: %s at %.3f ns" {*}$entry]
}
utl::info FLW 883 [format "test clock leg: %d pixel registers at %.3f to %.3f ns at slow, mean of every register %.3f ns, vid_clk setup slack %.4f ns" \
  [llength $leg_sink_pins] $leg_low $leg_high $leg_mean $leg_vid]

set leg_added 0
set leg_a1 [$leg_mux findITerm A1]
lassign [$leg_mux getLocation] leg_x leg_y
set leg_location [list [ord::dbu_to_microns $leg_x] [ord::dbu_to_microns $leg_y]]
while { $leg_low < $leg_mean - $leg_band && $leg_added < $leg_buffers_max } {
  set leg_name clkleg_pix_${leg_added}_
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [[$leg_a1 getNet] getName]] \
    -load_pins [get_pins $leg_mux_name/A1] -location $leg_location -buffer_name $leg_name
  read_round_extraction
  lassign [leg_reading $leg_sink_pins] new_mean new_low new_high new_vid
  if { $new_vid < $leg_vid_floor } {
    set driver ""
    foreach iterm [[$leg_a1 getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [[$iterm getInst] getName]
      }
    }
    if { ![string match ${leg_name}* $driver] } {
      utl::error FLW 884 "test clock leg: the new buffer $leg_name does not drive A1"
    }
    remove_buffers [get_cells $driver]
    read_round_extraction
    utl::info FLW 885 [format "test clock leg: a buffer more would leave vid_clk %.4f ns of setup slack, none added" $new_vid]
    break
  }
  utl::info FLW 886 [format "test clock leg: buffer %d, pixel registers %.3f to %.3f ns, mean %.3f ns, vid_clk setup slack %.4f ns" \
    $leg_added $new_low $new_high $new_mean $new_vid]
  set leg_low $new_low
  set leg_mean $new_mean
  incr leg_added
}
utl::info FLW 887 [format "test clock leg: %d buffers in front of %s/A1, earliest pixel register %.3f ns, %.3f ns below the mean" \
  $leg_added $leg_mux_name $leg_low [expr { $leg_mean - $leg_low }]]
