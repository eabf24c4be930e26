# core_clk buffers of the receive strip at the size that their load needs
#
# The tree stage drives every leaf, group, split and repeater of core_clk
# with sg13g2_buf_16 (45.4 um2). The receive strip keeps its placement under
# 50% for the ECO's cells, and in run route-10 the strip's core_clk tree took
# 20,643 um2 (5,728 more than with route-9's tree stage) and the strip
# 50.7%. On the routed chip, with its extraction, each sg13g2_buf_16 of the
# strip that carries core_clk alone is tried as sg13g2_buf_4 (14.5 um2) and
# then sg13g2_buf_8 (23.6 um2), and the first size that keeps the slew at
# its output and at every pin that it drives within strip_slew_limit in this
# session (slow corner, sign-off's capacitance factor) is kept; otherwise it
# stays sg13g2_buf_16. The receive clocks' trees are left as they are, since
# their insertion sets the receive input window. The trim of the tree
# (flow/clock_trim.tcl) follows and takes up what the new sizes move.
#
# replace_cell goes past the estimator, which then refuses the resizer's
# next edit (EST-0104), so the caller estimates and reads the extraction
# again afterwards.

set strip_slew_limit 0.110

set strip_block [ord::get_db_block]
set strip_core [$strip_block getCoreArea]
set strip_edge [$strip_core xMax]
foreach inst [$strip_block getInsts] {
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" } {
    set strip_edge [expr { min($strip_edge, [[$inst getBBox] xMin]) }]
  }
}

proc strip_area { block edge } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isCore] || [$master getType] eq "CORE_SPACER" } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] < $edge } {
      set area [expr { $area + [ord::dbu_to_microns [expr { [$box xMax] - [$box xMin] }]]
        * [ord::dbu_to_microns [expr { [$box yMax] - [$box yMin] }]] }]
    }
  }
  return $area
}

# worst slew at a buffer's output and at the pins of its net
proc strip_slew { name } {
  set worst [get_property [get_pins $name/X] slew_max]
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction==input"] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}

set strip_strip_um2 [expr { [ord::dbu_to_microns [expr { $strip_edge - [$strip_core xMin] }]]
  * [ord::dbu_to_microns [$strip_core dy]] }]
set strip_before [strip_area $strip_block $strip_edge]
set strip_sizes [dict create sg13g2_buf_4 0 sg13g2_buf_8 0 sg13g2_buf_16 0]
foreach inst [$strip_block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_buf_16" || [[$inst getBBox] xMin] >= $strip_edge
       || [$inst isDoNotTouch] } {
    continue
  }
  set output [$inst findITerm X]
  if { [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
    continue
  }
  set name [$inst getName]
  set clocks [lsort -unique [lmap clock [get_property [get_pins $name/X] clocks] { get_name $clock }]]
  if { $clocks ne "core_clk" } {
    continue
  }
  set kept sg13g2_buf_16
  foreach smaller {sg13g2_buf_4 sg13g2_buf_8} {
    replace_cell $name $smaller
    if { [strip_slew $name] <= $strip_slew_limit } {
      set kept $smaller
      break
    }
  }
  if { $kept eq "sg13g2_buf_16" } {
    replace_cell $name sg13g2_buf_16
  }
  dict incr strip_sizes $kept
}
set strip_after [strip_area $strip_block $strip_edge]
utl::info FLW 861 [format "strip clock buffers: %d to sg13g2_buf_4, %d to sg13g2_buf_8, %d kept; strip cells %.0f to %.0f um2 (%.1f%% to %.1f%% of the strip)" \
  [dict get $strip_sizes sg13g2_buf_4] [dict get $strip_sizes sg13g2_buf_8] [dict get $strip_sizes sg13g2_buf_16] \
  $strip_before $strip_after [expr { 100.0 * $strip_before / $strip_strip_um2 }] [expr { 100.0 * $strip_after / $strip_strip_um2 }]]
