set block [ord::get_db_block]

proc overlap { box x0 y0 x1 y1 } {
  set width [expr { min([$box xMax], $x1) - max([$box xMin], $x0) }]
  set height [expr { min([$box yMax], $y1) - max([$box yMin], $y0) }]
  if { $width <= 0 || $height <= 0 } {
    return 0.0
  }
  return [expr { double($width) * $height }]
}

set property [odb::dbStringProperty_find $block eco_regions]
if { $property eq "NULL" } {
  utl::error FLW 401 "the floorplan holds no ECO regions"
}
set regions {}
foreach {x0 y0 x1 y1} [$property getValue] {
  lappend regions [list $x0 $y0 $x1 $y1]
}

set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}

set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } {
    lappend cells [$inst getBBox]
  }
}

# ECO room
set worst 0.0
foreach region $regions {
  set free 0.0
  foreach box $rows {
    set free [expr { $free + [overlap $box {*}$region] }]
  }
  set used 0.0
  foreach box $cells {
    set used [expr { $used + [overlap $box {*}$region] }]
  }
  set density [expr { 100.0 * $used / $free }]
  set worst [expr { max($worst, $density) }]
  utl::info FLW 402 [format "ECO region %s um: %.1f%% placed" \
    [lmap value $region { format %.1f [ord::dbu_to_microns $value] }] $density]
}
if { $worst >= $::env(ECO_DENSITY_LIMIT) } {
  utl::error FLW 403 [format "ECO regions reach %.1f%%, limit %s%%" $worst $::env(ECO_DENSITY_LIMIT)]
}
