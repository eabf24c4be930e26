set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

proc um { value } {
  return [ord::microns_to_dbu $value]
}

proc snap { value origin step direction } {
  set steps [expr { double($value - $origin) / $step }]
  if { $direction eq "up" } {
    return [expr { $origin + int(ceil($steps - 1e-9)) * $step }]
  }
  return [expr { $origin + int(floor($steps + 1e-9)) * $step }]
}

proc find_macro { master path } {
  set pattern "*[join $path *]"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 201 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_pair { master window lower upper x y channel origin step } {
  set height [[[ord::get_db] findMaster $master] getHeight]
  set lower_inst [find_macro $master [list $window $lower u_macro]]
  set upper_inst [find_macro $master [list $window $upper u_macro]]
  set upper_y [snap [expr { $y + $height + $channel }] $origin $step up]

  $lower_inst setOrient MX
  $lower_inst setLocation $x $y
  $lower_inst setPlacementStatus FIRM
  $upper_inst setOrient R0
  $upper_inst setLocation $x $upper_y
  $upper_inst setPlacementStatus FIRM

  # The next pair starts at least 2 um above, since macros whose edges stood
  # 0.19 um apart broke NW.b1 (1.8 um between their edge wells) and M4.b.
  set next_y [snap [expr { $upper_y + $height + [um 2] }] $origin $step up]
  return [list $next_y $lower_inst $upper_inst]
}

set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set facing_up {}
set facing_down {}

# window column, path B in the south half and path A in the north half
set window_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set window_height [[$db findMaster $window_master] getHeight]
set window_channel [um 200]
# The receive logic, about 8,600 cells a path, fills about 43% of a 200 um
# strip, which leaves room for ECO cells beside the filters.
set strip_width [um 200]
set window_x [snap [expr { $core_x0 + $strip_width }] $core_x0 $site_width up]
set column_height [expr { 4 * (2 * $window_height + $window_channel) }]
set y [snap [expr { ($core_y0 + $core_y1 - $column_height) / 2 }] $core_y0 $row_height down]
foreach {window lower upper} {
  u_window_b u_sram2 u_sram3
  u_window_b u_sram0 u_sram1
  u_window_a u_sram0 u_sram1
  u_window_a u_sram2 u_sram3
} {
  lassign [place_pair $window_master $window $lower $upper $window_x $y $window_channel \
    $core_y0 $row_height] y lower_inst upper_inst
  lappend facing_up $lower_inst
  lappend facing_down $upper_inst
}

# line buffer column, centred on the video pads
set line_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set line_width [[$db findMaster $line_master] getWidth]
set line_height [[$db findMaster $line_master] getHeight]
set line_channel [um 150]
set line_x [snap [expr { $core_x1 - [um 70] - $line_width }] $core_x0 $site_width down]
set video_y {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]]
       && [regexp {u_pad_vid_(data_[0-9]+|clk)$} [$inst getName]] } {
    lappend video_y [expr { ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2 }]
  }
}
set video_centre [expr { ([tcl::mathfunc::min {*}$video_y] + [tcl::mathfunc::max {*}$video_y]) / 2 }]
set column_height [expr { 2 * (2 * $line_height + $line_channel) }]
set y [expr { min(max($video_centre - $column_height / 2, $core_y0), $core_y1 - $column_height) }]
set y [snap $y $core_y0 $row_height down]
foreach {lower upper} {u_sram_even_lo u_sram_even_hi u_sram_odd_lo u_sram_odd_hi} {
  lassign [place_pair $line_master u_line_buffer $lower $upper $line_x $y $line_channel \
    $core_y0 $row_height] y lower_inst upper_inst
  lappend facing_up $lower_inst
  lappend facing_down $upper_inst
}

# every macro inside the core, on the grid, apart
set manufacturing_grid [[$db getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    utl::error FLW 202 "macro [$inst getName] is not placed"
  }
  if { [$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1 } {
    utl::error FLW 203 "macro [$inst getName] leaves the core"
  }
  if { [$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid } {
    utl::error FLW 204 "macro [$inst getName] is off the manufacturing grid"
  }
  set gap [um 1.8]
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] + $gap && [$other_box xMin] < [$box xMax] + $gap
         && [$box yMin] < [$other_box yMax] + $gap && [$other_box yMin] < [$box yMax] + $gap } {
      utl::error FLW 205 "macros [$inst getName] and [$other getName] are closer than 1.8 um"
    }
  }
}

# pin edges face the channels
proc signal_pin_span { inst } {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$iterm getBBox]
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}
set edge_depth [um 1]
foreach inst $facing_up {
  lassign [signal_pin_span $inst] low high
  if { $low < [[$inst getBBox] yMax] - $edge_depth } {
    utl::error FLW 206 "macro [$inst getName] has pins away from its north edge"
  }
}
foreach inst $facing_down {
  lassign [signal_pin_span $inst] low high
  if { $high > [[$inst getBBox] yMin] + $edge_depth } {
    utl::error FLW 207 "macro [$inst getName] has pins away from its south edge"
  }
}
