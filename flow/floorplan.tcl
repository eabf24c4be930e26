source [file join [file dirname [info script]] pads.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

set seal_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
set corner_size [ord::dbu_to_microns [[$db findMaster sg13g2_Corner] getHeight]]
set pad_depth [ord::dbu_to_microns [[$db findMaster sg13g2_IOPadIn] getHeight]]
set ring_depth [expr { $seal_offset + $pad_depth + $::env(CORE_MARGIN) }]

proc row_length { side } {
  set length 0
  set previous ""
  foreach name $::pad_order($side) {
    set length [expr { $length + [ord::dbu_to_microns [[[pad_instance $name] getMaster] getWidth]] }]
    if { $previous ne "" } {
      set length [expr { $length + [pad_gap $previous $name] }]
    }
    set previous $name
  }
  return $length
}

foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set die_height [expr { 2 * ($seal_offset + $corner_size) + [row_length west] }]
set core_y0 [expr { ceil($ring_depth / $row_height) * $row_height }]
set core_y1 [expr { floor(($die_height - $ring_depth) / $row_height) * $row_height }]

set cell_area 0.0
set scan_area 0.0
set tie_area 0.0
set macro_area 0.0
set tie_cells [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { $name in $tie_cells } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set tie_area [expr { $tie_area + $area * ([llength [[$iterm getNet] getITerms]] - 1) }]
      }
    }
  } elseif { [$master isCore] && ![string match sg13g2_buf_* $name] } {
    set cell_area [expr { $cell_area + $area }]
    set twin NULL
    if { [string match sg13g2_d* $name] } {
      set twin [$db findMaster [regsub {^sg13g2_d} $name sg13g2_sd]]
    }
    if { $twin ne "NULL" } {
      set twin_area [expr { [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]] }]
      set scan_area [expr { $scan_area + $twin_area - $area }]
    }
  }
}

set utilization [expr { $::env(TARGET_UTILIZATION) / 100.0 }]
set core_width [expr { ($cell_area + $scan_area + $tie_area + $macro_area) / $utilization / ($core_y1 - $core_y0) }]
set core_x0 [expr { ceil($ring_depth / $site_width) * $site_width }]
set core_x1 [expr { $core_x0 + ceil($core_width / $site_width) * $site_width }]
set die_width [expr { ceil($core_x1 + $ring_depth) }]

foreach side {north south} {
  if { [row_length $side] > $die_width - 2 * ($seal_offset + $corner_size) } {
    utl::error FLW 102 "the $side pads do not fit on a die $die_width um wide"
  }
}

utl::info FLW 103 [format "cells %.0f um2, scan %.0f um2, ties %.0f um2, macros %.0f um2, %.0f%% of the core" \
  $cell_area $scan_area $tie_area $macro_area $::env(TARGET_UTILIZATION)]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
utl::info FLW 104 [format "die %.0f x %.0f um, core %.2f x %.2f um" \
  $die_width $die_height [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }]]

# The video data delay cells set the output timing against vid_clk, so
# neither the floorplan's buffer removal nor the resizer may touch them.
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

# The nets between two delay cells are kept as well, because the resizer
# stops when it cannot buffer in front of a dont_touch load (RSZ-3006).
set chain_nets 0
foreach net [$block getNets] {
  set inside 1
  foreach iterm [$net getITerms] {
    if { ![[$iterm getInst] isDoNotTouch] } {
      set inside 0
    }
  }
  if { $inside && [llength [$net getITerms]] > 1 && [llength [$net getBTerms]] == 0 } {
    $net setDoNotTouch 1
    incr chain_nets
  }
}
utl::info FLW 214 "$chain_nets nets inside the video delay chains kept"
