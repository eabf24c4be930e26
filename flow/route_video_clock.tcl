# forwarded video clock on the routed chip
# flow/clock_video.tcl runs first and leaves lag, target, video_flops and
# pad_pin behind. Routing can leave the pad pin later than the tree stage
# planned, and the delay cells are then made smaller.
set count 0

# cells made smaller where routing left the pin late
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match vid_clk_delay_* $name] } {
    continue
  }
  foreach smaller {sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
    if { $lag >= $target - 0.05 || [[$inst getMaster] getName] eq "sg13g2_buf_2" } {
      break
    }
    set master [[$inst getMaster] getName]
    unset_dont_touch [get_cells $name]
    replace_cell $name $smaller
    set next [video_clock_lag $video_flops $pad_pin]
    if { $next > $target + 0.05 } {
      replace_cell $name $master
      set_dont_touch [get_cells $name]
      break
    }
    set_dont_touch [get_cells $name]
    set lag $next
    incr count
  }
}
utl::info FLW 805 "$count delay cells made smaller in front of the vid_clk pad, [format %.3f $lag] ns left"

