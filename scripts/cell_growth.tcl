# cells and utilization of one database by the step that added them
if { ![info exists ::env(ODB_FILE)] || ![file exists $::env(ODB_FILE)] } {
  puts stderr "cell_growth: ODB_FILE is not set or does not exist"
  exit 1
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# The flow's steps name the cells they add, and a cell that synthesis made
# keeps a name with an escaped or generated part.
set kinds {
  tree      {^(clk|cts)|tag_clk|gclk|din_clk|_clock[0-9]*$}
  hold      {^hold[0-9]+$}
  setup     {^(rebuffer|split|clone|gate_clone)[0-9]+$}
  fanout    {^fanout[0-9]+$}
  wire      {^(wire|max_length|load_slew|max_cap)[0-9]+$}
  antenna   {^ANTENNA}
  tap       {^TAP_}
  port      {^(input|output)[0-9]+$}
}
set counts [dict create]
set areas [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { ![$master isCore] || [string match *fill* [$master getName]] } {
    continue
  }
  set leaf [lindex [split [$inst getName] /] end]
  set kind logic
  if { [string match sg13g2_tie* [$master getName]] } {
    set kind tie
  } elseif { [string match u_video_delay/* [$inst getName]] } {
    set kind video_delay
  } else {
    foreach {name pattern} $kinds {
      if { [regexp $pattern $leaf] } {
        set kind $name
        break
      }
    }
  }
  if { ![dict exists $counts $kind] } {
    dict set areas $kind 0.0
  }
  dict incr counts $kind
  dict set areas $kind [expr { [dict get $areas $kind] + $area }]
  set cell_area [expr { $cell_area + $area }]
}

set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
puts [format "%-12s %8s %12s" kind cells area_um2]
set total 0
foreach kind [lsort [dict keys $counts]] {
  puts [format "%-12s %8d %12.0f" $kind [dict get $counts $kind] [dict get $areas $kind]]
  incr total [dict get $counts $kind]
}
puts [format "%-12s %8d %12.0f" total $total $cell_area]
puts [format "utilization %.2f%% (cells %.0f um2 and macros %.0f um2 in a core of %.0f um2)" \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }] $cell_area $macro_area $core_area]
