set block [ord::get_db_block]
set core [$block getCoreArea]
set mouth_length [ord::microns_to_dbu 100]

proc pins_on_north_edge { inst } {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      set box [$iterm getBBox]
      set sum [expr { $sum + ([$box yMin] + [$box yMax]) / 2.0 }]
      incr count
    }
  }
  set box [$inst getBBox]
  return [expr { $sum / $count > ([$box yMin] + [$box yMax]) / 2.0 }]
}

set windows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" } {
    lappend windows $inst
  }
}
set strip_x1 [tcl::mathfunc::min {*}[lmap inst $windows { [$inst getBBox] xMin }]]

# receive strip, each path beside its own pads
set path_a_low [$core yMax]
set path_b_high [$core yMin]
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    if { [regexp {u_pad_rxa_} [$inst getName]] } {
      set path_a_low [expr { min($path_a_low, [[$inst getBBox] yMin]) }]
    } elseif { [regexp {u_pad_rxb_} [$inst getName]] } {
      set path_b_high [expr { max($path_b_high, [[$inst getBBox] yMax]) }]
    }
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set split [expr { ($path_a_low + $path_b_high) / 2 }]
set split [expr { [$core yMin] + ($split - [$core yMin]) / $row_height * $row_height }]

foreach {path y0 y1} [list a $split [$core yMax] b [$core yMin] $split] {
  set region [odb::dbRegion_create $block receive_$path]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] $y0 $strip_x1 $y1
  set group [odb::dbGroup_create $region receive_$path]
  set pattern [format {(^|[./\\])u_(capture|fifo|filter)_%s[./\\]} $path]
  set area 0.0
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      $group addInst $inst
      set master [$inst getMaster]
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  if { [llength [$group getInsts]] == 0 } {
    utl::error FLW 208 "no receive logic found for path $path"
  }
  set fill [expr { 100.0 * $area / (double($strip_x1 - [$core xMin]) * ($y1 - $y0)) }]
  utl::info FLW 209 [format "receive strip of path %s holds %d cells, %.1f%% of its area" \
    $path [llength [$group getInsts]] $fill]
}

# ECO room in the receive strip and at the window channels' west mouths
set eco_regions [list [$core xMin] [$core yMin] $strip_x1 [$core yMax]]
foreach lower $windows {
  if { ![pins_on_north_edge $lower] } {
    continue
  }
  set bottom [[$lower getBBox] yMax]
  set top [$core yMax]
  foreach upper $windows {
    set upper_y [[$upper getBBox] yMin]
    if { $upper_y >= $bottom && $upper_y < $top } {
      set top $upper_y
    }
  }
  set x [[$lower getBBox] xMin]
  lappend eco_regions $x $bottom [expr { $x + $mouth_length }] $top
}
odb::dbStringProperty_create $block eco_regions $eco_regions
