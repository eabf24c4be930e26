# Cells that the resizer adds join no group, and the legalizer would push
# those inside a receive region out into the window channels. Each such cell
# joins the group of the region that it lies in.
set block [ord::get_db_block]
set regions {}
foreach group [$block getGroups] {
  if { [$group getRegion] ne "NULL" } {
    foreach box [[$group getRegion] getBoundaries] {
      lappend regions [list $group $box]
    }
  }
}

set added 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isCore] || [$inst getGroup] ne "NULL" || [$inst isFixed] } {
    continue
  }
  set cell [$inst getBBox]
  set x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
  set y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
  foreach entry $regions {
    lassign $entry group box
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      $group addInst $inst
      incr added
      break
    }
  }
}
utl::info FLW 501 "$added cells joined the receive regions"
