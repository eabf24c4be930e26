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

# Each case writes a faulty copy of the placed chip and expects the check to
# name the fault.
proc expect_fail {odb pattern what} {
  set ::env(ODB_FILE) $odb
  set failed [catch {exec openroad -no_init -exit scripts/check_floorplan.tcl} output]
  if {$failed && [regexp $pattern $output]} {
    puts "TEST PASS: the check rejects $what"
    return 1
  }
  puts $output
  puts "TEST FAIL: the check did not reject $what"
  return 0
}

set passed 0
incr passed [expect_fail $turned \
  "FAIL facing pair \[^\n\]*[string map {\\ \\\\ [ \\[ ] \\]} [$victim getName]]" \
  "[$victim getName] turned to R0"]

# the same macro back as it was
$victim setPlacementStatus PLACED
$victim setOrient MX
$victim setLocation $x $y
$victim setPlacementStatus $status

# 3,000 unplaced sg13g2_buf_16 cells (about 0.12 mm2) lift the placed
# utilization about 1.6 points, past 53.5%
set block [ord::get_db_block]
set added {}
set master [[ord::get_db] findMaster sg13g2_buf_16]
for {set i 0} {$i < 3000} {incr i} {
  lappend added [odb::dbInst_create $block $master check_floorplan_test_$i]
}
set crowded build/check_floorplan/crowded.odb
write_db $crowded
incr passed [expect_fail $crowded {FAIL utilization: 5[4-9]\.[0-9]+% } "3,000 added buffers"]

# a chip with a wire is taken as routed, and a routed chip needs its
# placement for the utilization verdict
foreach inst $added {
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    odb::dbWire_create $net
    break
  }
}
set wired build/check_floorplan/wired.odb
write_db $wired
unset -nocomplain ::env(PLACED_ODB)
incr passed [expect_fail $wired {FAIL utilization: a routed chip was given without its placement} \
  "a routed chip without PLACED_ODB"]

if {$passed == 3} {
  puts "CHECK_FLOORPLAN_TEST PASS: 3 of 3 faults rejected"
  exit 0
}
puts "CHECK_FLOORPLAN_TEST FAIL: [expr {3 - $passed}] of 3 faults not rejected"
exit 1
