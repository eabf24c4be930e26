# forwarded video clock against the output flops
# The delay of oc_video_delay is derived for output flops clocked with the
# vid_clk pad driver. The pixel tree reaches the flops one to two nanoseconds
# after the two buffers in front of the pad, so delay cells go in front of
# the pad until its pin leads the flops' mean by 0.15 ns at the slow corner.
# The lead splits the margins evenly: on run route-2's chip an exact match
# left 0.44 ns of setup at slow and 0.05 ns of hold at fast. The cells are
# placed by the pad and kept from repair.
set block [ord::get_db_block]
set pad_pin [get_pins u_pad_vid_clk/c2p]

set video_flops {}
for { set bit 0 } { $bit < 20 } { incr bit } {
  set net [[[$block findInst "u_pad_vid_data_$bit"] findITerm c2p] getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    if { [[$driver getMaster] isSequential] } {
      lappend video_flops $driver
      break
    }
    set input [$driver findITerm A]
    if { [string match sg13g2_mux2_* [[$driver getMaster] getName]] } {
      set input [$driver findITerm A0]
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
}
if { [llength $video_flops] != 20 } {
  utl::error FLW 801 "found [llength $video_flops] of 20 video output flops"
}

proc video_clock_lag { flops pad_pin } {
  set sum 0.0
  foreach inst $flops {
    set sum [expr { $sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $flops] - [get_property $pad_pin arrival_max_rise] }]
}

set pad_box [[$block findInst u_pad_vid_clk] getBBox]
set core [$block getCoreArea]
set location [list [ord::dbu_to_microns [expr { min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax]) }]] \
  [ord::dbu_to_microns [expr { min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax]) }]]]

# one delay cell at a time, made smaller where it would overshoot
# The estimator follows each change, so the extraction read by a routed
# session stays on every other net.
set lag [video_clock_lag $video_flops $pad_pin]
set target 0.15
utl::info FLW 802 "vid_clk pad pin [format %.3f $lag] ns ahead of the video output flops"
set pad_iterm [[$block findInst u_pad_vid_clk] findITerm c2p]
set count 0
while { $lag - $target > 0.05 && $count < 12 } {
  set before [$pad_iterm getNet]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pad_pin -location $location \
    -buffer_name vid_clk_delay_$count -net_name vid_clk_delay_net_$count
  set added [$pad_iterm getNet]
  set delay_cell ""
  foreach iterm [$added getITerms] {
    if { [$iterm isOutputSignal] } {
      set delay_cell [$iterm getInst]
    }
  }
  if { $delay_cell eq "" || $added eq $before } {
    utl::error FLW 804 "no delay cell in front of the vid_clk pad after insert_buffer"
  }
  set name [$delay_cell getName]
  set next [video_clock_lag $video_flops $pad_pin]
  foreach smaller {sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
    if { $next >= $target - 0.05 } {
      break
    }
    replace_cell $name $smaller
    set next [video_clock_lag $video_flops $pad_pin]
  }
  set_dont_touch [get_cells $name]
  set lag $next
  incr count
}
utl::info FLW 803 "$count delay cells in front of the vid_clk pad, [format %.3f $lag] ns left"
