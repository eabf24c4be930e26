source [file join [file dirname [info script]] pads.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

set seal_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
set corner_size [ord::dbu_to_microns [[$db findMaster sg13g2_Corner] getHeight]]
set row_start [expr { $seal_offset + $corner_size }]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $seal_offset

# west row, packed from the south corner
set position $row_start
set previous ""
foreach name $::pad_order(west) {
  set inst [pad_instance $name]
  if { $previous ne "" } {
    set position [expr { $position + [pad_gap $previous $name] }]
  }
  place_pad -row IO_WEST -location $position [$inst getName]
  set position [expr { $position + [ord::dbu_to_microns [[$inst getMaster] getWidth]] }]
  set previous $name
}

# other rows, spread evenly
foreach {side row length} [list east IO_EAST $die_height north IO_NORTH $die_width south IO_SOUTH $die_width] {
  set pitch [expr { ($length - 2 * $row_start) / [llength $::pad_order($side)] }]
  set index 0
  foreach name $::pad_order($side) {
    set inst [pad_instance $name]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set position [expr { round($row_start + ($index + 0.5) * $pitch - $width / 2) }]
    place_pad -row $row -location $position [$inst getName]
    incr index
  }
}

place_corners sg13g2_Corner

foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}

connect_by_abutment

# supply terminals on the bond pads
foreach {name type} {VDD POWER VSS GROUND IOVDD POWER IOVSS GROUND} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  if { [$block findBTerm $name] eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
  }
}

# bond pads
set pads {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pads \
  -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]

remove_io_rows

# every pad placed, with its fillers
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![$inst isPlaced] } {
    utl::error FLW 105 "pad [$inst getName] is not placed"
  }
}
foreach side {west east north south} {
  set previous ""
  foreach name $::pad_order($side) {
    set box [[pad_instance $name] getBBox]
    if { $previous ne "" } {
      set space [ord::dbu_to_microns [expr { max([$box xMin] - [$last xMax], [$box yMin] - [$last yMax]) }]]
      if { $space < [pad_gap $previous $name] } {
        utl::error FLW 106 "pads $previous and $name are $space um apart"
      }
    }
    set previous $name
    set last $box
  }
}
