foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      utl::error FLW 301 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The video data delay cells set the output timing against vid_clk, so the
# resizer must neither size nor remove them. They are marked once the grid
# has connected their supply pins, which global_connect leaves alone on a
# dont_touch cell.
set block [ord::get_db_block]
set delay_cells 0
foreach inst [$block getInsts] {
  if { [string match u_video_delay/* [$inst getName]] } {
    $inst setDoNotTouch 1
    incr delay_cells
  }
}
if { $delay_cells == 0 } {
  utl::error FLW 212 "no video delay cells found"
}
utl::info FLW 213 "$delay_cells video delay cells kept from resizing"
