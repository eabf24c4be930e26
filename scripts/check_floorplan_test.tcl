set placed build/flow/results/ihp-sg13g2/oystercatcher/base/3_place.odb
if {[info exists ::env(ODB_FILE)]} {
  set placed $::env(ODB_FILE)
}
set turned build/check_floorplan/turned_macro.odb

# turn the lowest mirrored window macro upright, in place
read_db $placed
set victim ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" && [$inst getOrient] eq "MX"} {
    if {$victim eq "" || [[$inst getBBox] yMin] < [[$victim getBBox] yMin]} {
      set victim $inst
    }
  }
}
if {$victim eq ""} {
  puts "TEST FAIL: no mirrored window macro in $placed"
  exit 1
}
set box [$victim getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$victim getPlacementStatus]
$victim setPlacementStatus PLACED
$victim setOrient R0
$victim setLocation $x $y
$victim setPlacementStatus $status
file mkdir [file dirname $turned]
write_db $turned

set ::env(ODB_FILE) $turned
set failed [catch {exec openroad -no_init -exit scripts/check_floorplan.tcl} output]
set pattern "FAIL facing pair \[^\n\]*[string map {\\ \\\\ [ \\[ ] \\]} [$victim getName]]"
if {$failed && [regexp $pattern $output]} {
  puts "TEST PASS: the check rejects [$victim getName] turned to R0"
  exit 0
}
puts $output
puts "TEST FAIL: the check did not reject [$victim getName] turned to R0"
exit 1
